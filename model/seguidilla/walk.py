"""Query-cube walk, key windows, key-cube order and the request sequence."""

KIND_Q = 0
KIND_K = 1
KIND_V = 2

# Window offsets in key order: oz most significant, then oy, then ox
OFFSETS = tuple(
    (offset_x, offset_y, offset_z)
    for offset_z in (-1, 0, 1)
    for offset_y in (-1, 0, 1)
    for offset_x in (-1, 0, 1)
)


def check_extent(extent):
    extent_x, extent_y, extent_z = extent
    for size in extent:
        if not 1 <= size <= 255:
            raise ValueError("extent %r out of range 1..255" % (extent,))
    return extent_x, extent_y, extent_z


def extent_word(extent):
    """{Z, Y, X} as written to the EXTENT register."""
    extent_x, extent_y, extent_z = check_extent(extent)
    return (extent_z << 16) | (extent_y << 8) | extent_x


def extent_from_word(word):
    return check_extent((word & 0xFF, (word >> 8) & 0xFF, (word >> 16) & 0xFF))


def cube_index(position, extent):
    """Linear cube index ((z*Y + y)*X + x)."""
    x, y, z = position
    extent_x, extent_y, _ = extent
    return (z * extent_y + y) * extent_x + x


def serpentine(extent):
    """Query cubes in walk order."""
    extent_x, extent_y, extent_z = check_extent(extent)
    order = []
    row_count = 0
    for z in range(extent_z):
        ys = range(extent_y) if z % 2 == 0 else range(extent_y - 1, -1, -1)
        for y in ys:
            xs = range(extent_x) if row_count % 2 == 0 else range(extent_x - 1, -1, -1)
            for x in xs:
                order.append((x, y, z))
            row_count += 1
    return order


def window(position, extent):
    """Key cubes around a query cube that lie inside the volume, in offset order."""
    x, y, z = position
    extent_x, extent_y, extent_z = extent
    cubes = []
    for offset_x, offset_y, offset_z in OFFSETS:
        key = (x + offset_x, y + offset_y, z + offset_z)
        if 0 <= key[0] < extent_x and 0 <= key[1] < extent_y and 0 <= key[2] < extent_z:
            cubes.append(key)
    return cubes


def key_groups(order, index, extent):
    """Groups A (leave at the next step), B (stay) and C (entered at this step) of query `index`."""
    current = window(order[index], extent)
    following = set(window(order[index + 1], extent)) if index + 1 < len(order) else None
    previous = set(window(order[index - 1], extent)) if index > 0 else None
    group_a = [cube for cube in current if following is not None and cube not in following]
    group_c = [
        cube for cube in current
        if previous is not None and cube not in previous and cube not in group_a
    ]
    group_b = [cube for cube in current if cube not in group_a and cube not in group_c]
    return group_a, group_b, group_c


def key_order(order, index, extent):
    """Key cubes of query `index` in processing order."""
    group_a, group_b, group_c = key_groups(order, index, extent)
    return group_a + group_b + group_c


def request_word(position, kind):
    x, y, z = position
    return (kind << 24) | (z << 16) | (y << 8) | x


def requests(extent):
    """Request words in order for a whole walk."""
    order = serpentine(extent)
    words = []
    resident = set()
    for index, position in enumerate(order):
        words.append(request_word(position, KIND_Q))
        for cube in key_order(order, index, extent):
            if cube not in resident:
                words.append(request_word(cube, KIND_K))
                words.append(request_word(cube, KIND_V))
        resident = set(window(position, extent))
    return words
