import argparse
import os
import struct
import sys
import time
from pathlib import Path

# GDSII records that carry dates: BGNLIB and BGNSTR, each with a modification
# and an access time of six 16-bit fields.
DATED_RECORDS = {0x01, 0x05}


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS stream with every date set to one time.")
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # The writer stamps the merge time, so two builds of the same layout
    # differ. SOURCE_DATE_EPOCH gives the time to write instead, else 1970.
    epoch = int(os.environ.get("SOURCE_DATE_EPOCH", "0"))
    moment = time.gmtime(epoch)
    stamp = struct.pack(">6h", moment.tm_year - 1900, moment.tm_mon, moment.tm_mday,
                        moment.tm_hour, moment.tm_min, moment.tm_sec) * 2

    data = bytearray(Path(arguments.input).read_bytes())
    offset = 0
    dated = 0
    ended = False
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            print(f"FAIL gds: record at byte {offset} of {arguments.input} has length {length}")
            return 1
        if kind in DATED_RECORDS:
            if length != 28:
                print(f"FAIL gds: dated record at byte {offset} has length {length}, not 28")
                return 1
            data[offset + 4:offset + 28] = stamp
            dated += 1
        offset += length
        if kind == 0x04:
            ended = True
            break
    if not ended or dated == 0:
        print(f"FAIL gds: {arguments.input} has no ENDLIB record or no dated record")
        return 1

    Path(arguments.output).write_bytes(bytes(data))
    print(f"{arguments.output}: {dated} dates set to {time.strftime('%Y-%m-%d %H:%M:%S', moment)} UTC")
    return 0


if __name__ == "__main__":
    sys.exit(main())
