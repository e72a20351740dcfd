"""Count the different DRC windows among the window files of sign-off drc draws.

python3 scripts/drc_windows.py DRC_FOLDER [DRC_FOLDER ...]

Each folder is the drc folder of one sign-off run (its window*.gds files). Two
files hold the same window when their records agree once the time stamps of
the GDS library and cell records (BGNLIB, BGNSTR) are blanked; whole files
differ in those stamps between draws.
"""

import glob
import hashlib
import struct
import sys

STAMPED_RECORDS = (0x0102, 0x0502)


def window_digest(path):
    data = bytearray(open(path, 'rb').read())
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack('>HH', data[offset:offset + 4])
        if length < 4:
            raise SystemExit(f'{path}: bad record length {length} at byte {offset}')
        if record in STAMPED_RECORDS:
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    return hashlib.md5(data).hexdigest()


def main(folders):
    if not folders:
        raise SystemExit(__doc__)
    every = set()
    files = 0
    for folder in folders:
        paths = sorted(glob.glob(folder + '/window*.gds'))
        if not paths:
            raise SystemExit(f'{folder}: no window files')
        digests = {window_digest(path) for path in paths}
        files += len(paths)
        every |= digests
        print(f'{folder}: {len(paths)} window files, {len(digests)} different')
    print(f'{files} window files, {len(every)} different windows')


if __name__ == '__main__':
    main(sys.argv[1:])
