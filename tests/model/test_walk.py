import itertools

from seguidilla import key_groups, key_order, requests, serpentine, window

SMALL_EXTENTS = [
    extent for extent in itertools.product((1, 2, 3, 4), repeat=3)
]


def test_serpentine_3x2x2():
    assert serpentine((3, 2, 2)) == [
        (0, 0, 0), (1, 0, 0), (2, 0, 0),
        (2, 1, 0), (1, 1, 0), (0, 1, 0),
        (0, 1, 1), (1, 1, 1), (2, 1, 1),
        (2, 0, 1), (1, 0, 1), (0, 0, 1),
    ]


def test_serpentine_odd_row_count_per_plane():
    # three rows per plane: plane 1 starts on row 3, so x runs backwards there
    assert serpentine((2, 3, 2)) == [
        (0, 0, 0), (1, 0, 0), (1, 1, 0), (0, 1, 0), (0, 2, 0), (1, 2, 0),
        (1, 2, 1), (0, 2, 1), (0, 1, 1), (1, 1, 1), (1, 0, 1), (0, 0, 1),
    ]


def test_serpentine_visits_every_cube_once_by_unit_steps():
    for extent in SMALL_EXTENTS:
        order = serpentine(extent)
        assert sorted(order) == sorted(itertools.product(*(range(size) for size in extent)))
        for first, second in zip(order, order[1:]):
            assert sum(abs(a - b) for a, b in zip(first, second)) == 1


def test_window_sizes():
    extent = (3, 3, 3)
    sizes = sorted(len(window(position, extent)) for position in serpentine(extent))
    assert sizes == [8] * 8 + [12] * 12 + [18] * 6 + [27]
    assert len(window((1, 1, 1), (4, 4, 4))) == 27
    assert len(window((0, 0, 0), (2, 2, 2))) == 8
    assert len(window((0, 0, 0), (1, 1, 1))) == 1
    for extent in SMALL_EXTENTS:
        for position in serpentine(extent):
            expected = 1
            for coordinate, size in zip(position, extent):
                expected *= min(coordinate + 1, size - 1) - max(coordinate - 1, 0) + 1
            assert len(window(position, extent)) == expected


def test_window_offset_order():
    assert window((1, 1, 1), (3, 3, 3))[:4] == [(0, 0, 0), (1, 0, 0), (2, 0, 0), (0, 1, 0)]
    assert window((1, 1, 1), (3, 3, 3))[13] == (1, 1, 1)


def test_key_order_x_step():
    # query 1 of a 3x3x3 walk sits at (1,0,0) between (0,0,0) and (2,0,0)
    order = serpentine((3, 3, 3))
    assert order[1] == (1, 0, 0)
    group_a, group_b, group_c = key_groups(order, 1, (3, 3, 3))
    assert group_a == [(0, 0, 0), (0, 1, 0), (0, 0, 1), (0, 1, 1)]
    assert group_b == [(1, 0, 0), (1, 1, 0), (1, 0, 1), (1, 1, 1)]
    assert group_c == [(2, 0, 0), (2, 1, 0), (2, 0, 1), (2, 1, 1)]


def test_key_order_y_step():
    # query 3 at (2,1,0), entered from (2,0,0), leaves to (1,1,0)
    order = serpentine((3, 3, 3))
    assert order[2:5] == [(2, 0, 0), (2, 1, 0), (1, 1, 0)]
    assert key_order(order, 3, (3, 3, 3)) == [
        (1, 0, 0), (2, 0, 0), (1, 1, 0), (2, 1, 0),
        (1, 0, 1), (2, 0, 1), (1, 1, 1), (2, 1, 1),
        (1, 2, 0), (2, 2, 0), (1, 2, 1), (2, 2, 1),
    ]


def test_key_order_first_and_last_query():
    extent = (3, 3, 3)
    order = serpentine(extent)
    group_a, group_b, group_c = key_groups(order, 0, extent)
    assert group_a == [] and group_c == []
    assert group_b == window((0, 0, 0), extent)
    group_a, group_b, group_c = key_groups(order, len(order) - 1, extent)
    assert group_a == []
    assert key_groups(serpentine((1, 1, 1)), 0, (1, 1, 1)) == ([], [(0, 0, 0)], [])


def test_key_order_is_a_permutation_of_the_window():
    for extent in SMALL_EXTENTS:
        order = serpentine(extent)
        for index, position in enumerate(order):
            assert sorted(key_order(order, index, extent)) == sorted(window(position, extent))


def test_requests_2x1x1():
    assert requests((2, 1, 1)) == [
        0x00000000, 0x01000000, 0x02000000, 0x01000001, 0x02000001,
        0x00000001,
    ]


def test_requests_3x1x1():
    assert requests((3, 1, 1)) == [
        0x00000000, 0x01000000, 0x02000000, 0x01000001, 0x02000001,
        0x00000001, 0x01000002, 0x02000002,
        0x00000002,
    ]


def test_requests_follow_the_entering_cubes():
    # in a serpentine walk a cube that enters never leaves at the next step,
    # so the requests of query n > 0 are its group C in order
    for extent in SMALL_EXTENTS:
        order = serpentine(extent)
        expected = []
        for index, position in enumerate(order):
            expected.append(position[0] | position[1] << 8 | position[2] << 16)
            group_a, group_b, group_c = key_groups(order, index, extent)
            entering = key_order(order, index, extent) if index == 0 else group_c
            if index > 0:
                previous = set(window(order[index - 1], extent))
                assert not [cube for cube in group_a if cube not in previous]
            for cube in entering:
                for kind in (1, 2):
                    expected.append(kind << 24 | cube[2] << 16 | cube[1] << 8 | cube[0])
        assert requests(extent) == expected
