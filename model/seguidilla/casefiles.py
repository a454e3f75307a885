"""Reading and writing the hex files of a test case."""

import os

from .walk import extent_from_word, extent_word

FILE_DIGITS = {"extent": 6, "q": 64, "k": 64, "v": 64, "res": 32, "req": 8}


def read_hex(path):
    """Values of a $readmemh-style file (// comments and blank lines skipped)."""
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.extend(int(field, 16) for field in text.split())
    return values


def write_hex(path, header, values, digits):
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_case(directory, header, extent, q_words, k_words, v_words, beats, request_words):
    os.makedirs(directory, exist_ok=True)
    files = {
        "extent": [extent_word(extent)],
        "q": q_words,
        "k": k_words,
        "v": v_words,
        "res": beats,
        "req": request_words,
    }
    for name, values in files.items():
        write_hex(os.path.join(directory, name + ".hex"), header, values, FILE_DIGITS[name])


def read_case(directory):
    """(extent, q_words, k_words, v_words, beats, request_words) of a case folder."""
    def load(name):
        return read_hex(os.path.join(directory, name + ".hex"))

    (word,) = load("extent")
    return extent_from_word(word), load("q"), load("k"), load("v"), load("res"), load("req")
