#!/usr/bin/env python3
"""Compare GDS streams apart from their time stamps.

Usage: gds_digest.py FIRST.gds SECOND.gds [...]

Prints, for each file, the SHA-256 of its records with the data of every
BGNLIB and BGNSTR record (modification and access times) set to zero, and
the number of such records. Exits 0 when all digests are equal, 1 when
they differ, and 2 when a file cannot be read to its ENDLIB record.
Used to show that two runs wrote the same layout (record r33).
"""
import hashlib
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x01, 0x05, 0x04


def digest(path):
    with open(path, 'rb') as stream:
        data = stream.read()
    sha = hashlib.sha256()
    stamped = 0
    pos = 0
    while pos + 4 <= len(data):
        length, rectype = struct.unpack('>HB', data[pos:pos + 3])
        if length < 4 or pos + length > len(data):
            raise ValueError(f'{path}: bad record length {length} at byte {pos}')
        record = data[pos:pos + length]
        if rectype in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
            stamped += 1
        sha.update(record)
        pos += length
        if rectype == ENDLIB:
            return sha.hexdigest(), stamped
    raise ValueError(f'{path}: no ENDLIB record before byte {len(data)}')


def main(paths):
    if len(paths) < 2:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    digests = []
    for path in paths:
        try:
            value, stamped = digest(path)
        except (OSError, ValueError) as err:
            print(f'FAIL {err}')
            return 2
        print(f'{value} {stamped} time-stamped records {path}')
        digests.append(value)
    if len(set(digests)) == 1:
        print('SAME layout apart from time stamps')
        return 0
    print('DIFFERENT layouts')
    return 1


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
