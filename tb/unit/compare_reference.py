#!/usr/bin/env python3
# ============================================================================
# compare_reference.py
# Top unit bench requests against the reference scoreboard
# ============================================================================

import re
import sys

sys.path.insert(0, ".")
from model.reference.scoreboard import Scoreboard  # noqa: E402

EVENT = re.compile(r"^EVENT (\d+) (\d+) (\w+)(.*)$")
REQUEST = re.compile(r"^request (\d+) \+(\d+) cause (\d+) at (\d+)$")


def replay(lines):
    events = []
    seen = []
    for line in lines:
        match = EVENT.match(line)
        if match:
            events.append((int(match[1]), int(match[2]), match[3], match[4].split()))
            continue
        match = REQUEST.match(line)
        if match and int(match[3]) != 2:
            seen.append((int(match[1]), int(match[2]), int(match[3])))

    # Events of one cycle are taken lane by lane
    events.sort(key=lambda item: (item[0], item[1]))
    board = Scoreboard()
    raised = []
    for _, lane, kind, fields in events:
        if kind == "reset":
            raised += board.raised
            board.reset()
            board.raised = []
        elif kind == "header":
            board.header(lane, int(fields[0]))
        else:
            segment_kind, crc_good, trusted, number = (int(value) for value in fields)
            if segment_kind & 1:
                if crc_good and not segment_kind & 2:
                    board.idle(number)
            else:
                board.verdict(lane, bool(crc_good), bool(trusted))
        while board.take_request() is not None:
            pass
    raised += board.raised
    expected = [(r.first, r.count, r.cause) for r in raised if r.cause != 2]
    return expected, seen


def main():
    expected, seen = replay(open(sys.argv[1]).read().splitlines())
    for index, (want, got) in enumerate(zip(expected, seen)):
        if want != got:
            print(f"MISMATCH at request {index}: reference {want}, design {got}")
            return 1
    if len(expected) != len(seen):
        print(f"MISMATCH: reference raised {len(expected)} requests, design {len(seen)}")
        return 1
    print(f"MATCH {len(seen)} requests of cause 0, 1 and 3")
    return 0


if __name__ == "__main__":
    sys.exit(main())
