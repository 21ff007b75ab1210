#!/usr/bin/env python3
"""Write the Liberty view of the pad ring's cells that no corner view holds.

The kit's dummy pad library holds the corner and filler cells of the pad ring, which have
no timing, and a second, untimed copy of every pad cell. Read beside a corner's pad view,
that copy defines each pad twice. This script writes a copy of the dummy library, outside
the repository, with only the cells that none of the given corner views defines, so that
each cell of the layout has one Liberty definition at each corner.

    io_ring_lib.py DUMMY_LIB OUTPUT CORNER_LIB [CORNER_LIB ...]

It fails when a file can't be read or parsed, when the corner views disagree on which cells
they hold, or when no cell is left.
"""

import re
import sys

CELL = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', re.M)


def block_end(text, start):
    """Index just past the brace that closes the block opened at or after start."""
    opening = text.index('{', start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError('unbalanced braces after offset %d' % start)


def cells(text):
    """The library's cells as (name, start, end) in file order."""
    found = []
    for match in CELL.finditer(text):
        found.append((match.group(1), match.start(), block_end(text, match.start())))
    return found


def main(argv):
    if len(argv) < 4:
        print('io_ring_lib: FAIL usage: io_ring_lib.py DUMMY_LIB OUTPUT CORNER_LIB [CORNER_LIB ...]')
        return 1
    dummy_path, output_path, corner_paths = argv[1], argv[2], argv[3:]
    try:
        dummy = open(dummy_path).read()
        corner_sets = [set(name for name, _, _ in cells(open(path).read())) for path in corner_paths]
        dummy_cells = cells(dummy)
    except (OSError, ValueError) as error:
        print('io_ring_lib: FAIL %s' % error)
        return 1
    if not dummy_cells or not all(corner_sets):
        print('io_ring_lib: FAIL a library holds no cell')
        return 1
    if any(names != corner_sets[0] for names in corner_sets):
        print('io_ring_lib: FAIL the corner views hold different cells')
        return 1
    kept = [(name, start, end) for name, start, end in dummy_cells if name not in corner_sets[0]]
    left = [name for name, _, _ in dummy_cells if name in corner_sets[0]]
    if not kept:
        print('io_ring_lib: FAIL every cell of %s is in the corner views' % dummy_path)
        return 1
    header = dummy[:dummy_cells[0][1]]
    header, count = re.subn(r'library\s*\(\s*"?[A-Za-z0-9_]+"?\s*\)',
                            'library (sg13g2_io_ring_cells)', header, count=1)
    if count != 1:
        print('io_ring_lib: FAIL no library statement in %s' % dummy_path)
        return 1
    with open(output_path, 'w') as output:
        output.write('/* Written by scripts/io_ring_lib.py from %s: the cells that no\n'
                     '   corner view holds. */\n' % dummy_path)
        output.write(header)
        for _, start, end in kept:
            output.write(dummy[start:end] + '\n\n')
        output.write('}\n')
    written = cells(open(output_path).read())
    if [name for name, _, _ in written] != [name for name, _, _ in kept]:
        print('io_ring_lib: FAIL %s does not read back' % output_path)
        return 1
    print('io_ring_lib: %d cells written to %s (%s); %d left out, defined in the corner views'
          % (len(kept), output_path, ' '.join(name for name, _, _ in kept), len(left)))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
