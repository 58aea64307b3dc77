#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_compare.py  Two GDS files compared record by record, dates left out
# -----------------------------------------------------------------------------
# Usage: gds_compare.py A.gds B.gds [A2.gds B2.gds ...]
#
# A GDS file carries the time it was written in the header of its library
# (BGNLIB) and of each structure (BGNSTR), so two streams of one layout
# differ in those fields alone. This compares every record of both files,
# with the date fields of those two record types blanked, and prints one
# line a pair. It exits 1 if any pair differs or a file can't be read in
# whole.

import hashlib
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def digest(path):
    data = open(path, 'rb').read()
    sha = hashlib.sha256()
    pos = 0
    records = 0
    while pos < len(data):
        if pos + 4 > len(data):
            raise ValueError(f'{path}: truncated record header at byte {pos}')
        length, kind = struct.unpack('>HH', data[pos:pos + 4])
        if length < 4 or pos + length > len(data):
            # Padding after ENDLIB is zeros; anything else is a broken file
            if kind == 0 and length == 0 and not data[pos:].strip(b'\0'):
                break
            raise ValueError(f'{path}: bad record length {length} at byte {pos}')
        record = data[pos:pos + length]
        if kind in DATED:
            record = record[:4] + b'\0' * (length - 4)
        sha.update(record)
        pos += length
        records += 1
        if kind == 0x0400:  # ENDLIB
            break
    if records == 0:
        raise ValueError(f'{path}: no records')
    return sha.hexdigest(), records


def main(argv):
    if len(argv) < 2 or len(argv) % 2:
        print('usage: gds_compare.py A.gds B.gds [A2.gds B2.gds ...]')
        return 2
    status = 0
    for first, second in zip(argv[0::2], argv[1::2]):
        try:
            (hash_a, count_a), (hash_b, count_b) = digest(first), digest(second)
        except (OSError, ValueError) as error:
            print(f'FAIL  {error}')
            status = 1
            continue
        if hash_a == hash_b and count_a == count_b:
            print(f'PASS  {first} = {second}: {count_a} records, equal but for dates')
        else:
            print(f'FAIL  {first} != {second}: {count_a} and {count_b} records')
            status = 1
    return status


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
