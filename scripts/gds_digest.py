"""Checksums of GDS files, whole and without their dates.

usage: gds_digest.py GDS...

Prints, for each file: its path, the SHA-256 of the whole file, the SHA-256
with the modification and access dates of the library and of every cell
(BGNLIB and BGNSTR records) set to zero, and the number of records masked.
Two streams of the same layout differ only in those dates, so the second
checksum shows that two GDS files hold the same layout byte for byte.
"""
import hashlib
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def digest(path):
    whole = hashlib.sha256()
    undated = hashlib.sha256()
    masked = 0
    with open(path, 'rb') as stream:
        data = stream.read()
    whole.update(data)
    at = 0
    ended = False
    while at < len(data):
        if at + 4 > len(data):
            raise ValueError(f'{path}: record header cut short at byte {at}')
        size, kind = struct.unpack('>HH', data[at:at + 4])
        if size < 4 or at + size > len(data):
            raise ValueError(f'{path}: record of {size} bytes at byte {at} does not fit')
        record = data[at:at + size]
        if kind in DATED:
            record = record[:4] + bytes(size - 4)
            masked += 1
        undated.update(record)
        at += size
        if kind == 0x0400:  # ENDLIB; only padding may follow
            ended = True
            if any(data[at:]):
                raise ValueError(f'{path}: data after ENDLIB')
            break
    if not ended:
        raise ValueError(f'{path}: no ENDLIB record')
    if masked == 0:
        raise ValueError(f'{path}: no BGNLIB or BGNSTR record')
    return whole.hexdigest(), undated.hexdigest(), masked


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    status = 0
    for path in sys.argv[1:]:
        try:
            print(path, *digest(path))
        except (OSError, ValueError) as error:
            print(f'gds digest: {error}')
            status = 1
    sys.exit(status)


if __name__ == '__main__':
    main()
