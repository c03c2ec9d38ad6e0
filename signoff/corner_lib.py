#!/usr/bin/env python3
import re
import sys

CELL = "sg13g2_Corner"


def block_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise SystemExit(f"unbalanced braces after offset {start}")


# The timed I/O libraries lack the corner cell. The dummy I/O library has it, but it also repeats
# every pad cell with placeholder delays, which a timer may take in place of the real ones, so
# only the header and the corner cell are taken from it.
def main():
    source, target = sys.argv[1:3]
    text = open(source).read()

    library = re.search(r"^library\s*\(\s*(\w+)\s*\)", text, re.MULTILINE)
    first_cell = re.search(r"^\s*cell\s*\(", text, re.MULTILINE)
    corner = re.search(rf"^\s*cell\s*\(\s*{CELL}\s*\)", text, re.MULTILINE)
    if not (library and first_cell and corner):
        raise SystemExit(f"{source}: no library header or no cell {CELL}")

    header = text[library.start():first_cell.start()]
    header = header.replace(library.group(1), "sg13g2_io_corner", 1)
    cell = text[corner.start():block_end(text, corner.start())]

    with open(target, "w") as out:
        out.write(f"/* written by signoff/corner_lib.py from {source} */\n")
        out.write(header.rstrip() + "\n\n" + cell + "\n}\n")


if __name__ == "__main__":
    main()
