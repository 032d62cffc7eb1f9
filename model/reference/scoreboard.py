# ============================================================================
# scoreboard.py
# ARQ scoreboard rules of the top level
# ============================================================================

from collections import deque
from dataclasses import dataclass

NUMBERS = 1 << 16
HALF = NUMBERS // 2
ENTRIES = 4096
AHEAD = 64
BEHIND = 4031
WORD_ENTRIES = 32
LIST_DEPTH = 256
RESCAN_DISTANCE = 2048

EMPTY = "EMPTY"
INFLIGHT = "INFLIGHT"
LOST = "LOST"
RECEIVED = "RECEIVED"

CAUSE_CRC = 0
CAUSE_GAP = 1
CAUSE_SCAN = 2
CAUSE_ABORT = 3

FLAG_NONE = "none"
FLAG_FORWARDED = "forwarded"
FLAG_AHEAD = "ahead"


@dataclass(frozen=True)
class Request:
    first: int
    count: int
    cause: int


@dataclass
class LaneFlag:
    flag: str = FLAG_NONE
    sequence: int = 0
    earlier: str = EMPTY


def distance(a, b):
    return (a - b) % NUMBERS


def entry(number):
    return number % ENTRIES


class Scoreboard:
    """Receiving end of the ARQ protocol, one call per decoder event.

    The re-request scan runs after every event until it has nothing left to
    do, because in the design it moves far faster than segments arrive.
    """

    def __init__(self, lanes=4, rescan_distance=RESCAN_DISTANCE, list_depth=LIST_DEPTH):
        self.lanes = lanes
        self.rescan_distance = rescan_distance
        self.list_depth = list_depth
        self.reset()

    # ------------------------------------------------------------------------
    # Reset
    # ------------------------------------------------------------------------

    def reset(self):
        self.board = [EMPTY] * ENTRIES
        self.h = None
        self.scan = None
        self.flags = [LaneFlag() for _ in range(self.lanes)]
        self.requests = deque()
        self.counters = dict(requests=0, expired=0, aborts=0, list_full=0,
                             suppressed=0, delivered=0)
        self.raised = []

    # ------------------------------------------------------------------------
    # Window arithmetic
    # ------------------------------------------------------------------------

    def in_window(self, number):
        if self.h is None:
            return True
        ahead = distance(number, self.h)
        return ahead <= AHEAD or ahead >= NUMBERS - BEHIND

    def beyond(self, number):
        return 1 <= distance(number, self.h) < HALF

    def ahead_of_window(self, number):
        return self.h is not None and AHEAD < distance(number, self.h) < HALF

    def at_or_below(self, number):
        return distance(self.h, number) <= BEHIND

    def window_number(self, index):
        back = (self.h - BEHIND) % NUMBERS
        return (back + (index - entry(back)) % ENTRIES) % NUMBERS

    def state(self, number):
        """State of a number in the window, or None outside it."""
        if not self.in_window(number):
            return None
        return self.board[entry(number)]

    # ------------------------------------------------------------------------
    # Requests
    # ------------------------------------------------------------------------

    def raise_request(self, first, count, cause):
        request = Request(first % NUMBERS, count, cause)
        self.raised.append(request)
        if len(self.requests) < self.list_depth:
            self.requests.append(request)
            self.counters["requests"] += 1
            return
        self.counters["list_full"] += 1
        if self.scan is not None and 1 <= distance(self.scan, request.first) < HALF:
            self.scan = request.first - request.first % WORD_ENTRIES

    def take_request(self):
        """The host takes the oldest request, or None."""
        request = self.requests.popleft() if self.requests else None
        self.run_scan()
        return request

    # ------------------------------------------------------------------------
    # H and the window
    # ------------------------------------------------------------------------

    def set_first(self, number):
        self.h = number
        self.scan = (number + 1) - (number + 1) % WORD_ENTRIES

    def advance(self, number, include):
        old = self.h

        # clear the entries entering at the front
        span = min(distance(number, old), ENTRIES)
        for step in range(1, span + 1):
            index = entry(old + AHEAD + step)
            if self.board[index] == LOST:
                self.counters["expired"] += 1
            self.board[index] = EMPTY
            for flag in self.flags:
                if flag.flag == FLAG_FORWARDED and entry(flag.sequence) == index:
                    flag.flag = FLAG_NONE
        self.h = number

        # gap, clipped to the new window
        first = (old + 1) % NUMBERS
        if distance(number, first) > BEHIND:
            first = (number - BEHIND) % NUMBERS
        count = distance(number, first) + (1 if include else 0)
        for step in range(count):
            index = entry(first + step)
            if self.board[index] == EMPTY:
                self.board[index] = LOST
        if count:
            self.raise_request(first, count, CAUSE_GAP)

        # the scan pointer never trails the window
        if distance(number, self.scan) > BEHIND:
            back = (number - BEHIND) % NUMBERS
            self.scan = (back + (-back) % WORD_ENTRIES) % NUMBERS

    # ------------------------------------------------------------------------
    # Entry release
    # ------------------------------------------------------------------------

    def lose(self, flag, cause):
        self.board[entry(flag.sequence)] = LOST
        self.raise_request(flag.sequence, 1, cause)

    def release(self, flag, cause):
        """Give back the entry a forwarded copy took.

        The entry stands for the window's own number, which differs from the
        copy's number only for a copy forwarded before H was set.
        """
        index = entry(flag.sequence)
        if self.board[index] != INFLIGHT:
            raise AssertionError("released entry is not INFLIGHT")
        if self.h is not None:
            number = self.window_number(index)
            if self.at_or_below(number):
                self.board[index] = LOST
                self.raise_request(number, 1, cause)
                return
        self.board[index] = flag.earlier

    # ------------------------------------------------------------------------
    # Decoder events
    # ------------------------------------------------------------------------

    def header(self, lane, number):
        """First word of a data copy. Returns True when it is forwarded."""
        flag = self.flags[lane]
        flag.flag = FLAG_NONE
        flag.sequence = number
        index = entry(number)
        if self.in_window(number):
            if self.board[index] in (EMPTY, LOST):
                flag.flag = FLAG_FORWARDED
                flag.earlier = self.board[index]
                self.board[index] = INFLIGHT
                return True
        elif self.ahead_of_window(number):
            flag.flag = FLAG_AHEAD
        self.counters["suppressed"] += 1
        return False

    def verdict(self, lane, crc_good, trusted=True):
        """Verdict of a data copy, with its last word."""
        flag = self.flags[lane]
        number = flag.sequence

        if flag.flag == FLAG_AHEAD:
            if crc_good and self.h is not None and self.beyond(number):
                self.advance(number, True)

        elif flag.flag == FLAG_FORWARDED:
            index = entry(number)
            if self.board[index] != INFLIGHT:
                raise AssertionError("verdict of a forwarded copy finds its entry not INFLIGHT")
            if crc_good:
                self.counters["delivered"] += 1
            if self.h is None:
                if crc_good:
                    self.set_first(number)
                    self.board[index] = RECEIVED
                elif trusted:
                    self.lose(flag, CAUSE_CRC)
                else:
                    self.release(flag, CAUSE_CRC)
            elif not self.in_window(number):
                self.release(flag, CAUSE_CRC)
                if crc_good and self.beyond(number):
                    self.advance(number, False)
                    self.board[index] = RECEIVED
            elif crc_good:
                if self.beyond(number):
                    self.advance(number, False)
                self.board[index] = RECEIVED
            elif trusted:
                self.lose(flag, CAUSE_CRC)
            else:
                self.release(flag, CAUSE_CRC)

        flag.flag = FLAG_NONE
        self.run_scan()

    def abort(self, lane):
        """Egress overflow during a copy."""
        flag = self.flags[lane]
        if flag.flag == FLAG_FORWARDED:
            self.counters["aborts"] += 1
            if self.h is not None and not self.in_window(flag.sequence):
                self.release(flag, CAUSE_ABORT)
            else:
                self.lose(flag, CAUSE_ABORT)
            flag.flag = FLAG_NONE
        self.run_scan()

    def idle(self, number=None):
        """Idle segment with a good CRC, with or without the sender's N."""
        if number is not None:
            if self.h is None:
                self.set_first(number)
            elif self.beyond(number):
                self.advance(number, True)
        self.run_scan()

    # ------------------------------------------------------------------------
    # Re-request scan
    # ------------------------------------------------------------------------

    def run_scan(self):
        """Read every due word, one request per run of LOST entries.

        A word is due once its last number trails H by the rescan distance.
        A word holding an INFLIGHT entry is read again later, and the scan
        waits while the request list is full.
        """
        while self.h is not None:
            last = (self.scan + WORD_ENTRIES - 1) % NUMBERS
            if not self.rescan_distance <= distance(self.h, last) < HALF:
                return
            if len(self.requests) >= self.list_depth:
                return
            numbers = [(self.scan + step) % NUMBERS for step in range(WORD_ENTRIES)]
            states = [self.board[entry(number)] for number in numbers]
            if INFLIGHT in states:
                return
            start = None
            for step, state in enumerate(states + [EMPTY]):
                if state == LOST and start is None:
                    start = step
                elif state != LOST and start is not None:
                    self.raise_request(numbers[start], step - start, CAUSE_SCAN)
                    start = None
            self.scan = (self.scan + WORD_ENTRIES) % NUMBERS
