# ===========================================================================
# pan_mask_model.py : reference model of pan_mask
# ===========================================================================

"""Frames in, expected egress frames and counters out, at frame level."""

from dataclasses import dataclass, field

BEAT_BYTES = 16
MAX_BEATS = 576
MAX_BYTES = MAX_BEATS * BEAT_BYTES
FLOWS = 512
CARRY_DIGITS = 18
MASK_BYTE = 0x2A
SEPARATORS = (0x20, 0x2D)
VLAN_TYPES = (0x8100, 0x88A8)
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
TCP = 6
UDP = 17

ELIGIBLE = "eligible"
NOT_IP = "not ip"
FRAGMENT = "fragment"
OTHER_PROTOCOL = "other protocol"
BAD_HEADER = "bad header"

COUNTERS = ("frames_in", "frames_out", "frames_passed", "frames_rewritten",
            "pans_masked", "frames_truncated", "beats_dropped")


# ---------------------------------------------------------------------------
# Frame classes
# ---------------------------------------------------------------------------

@dataclass
class Parse:
    kind: str
    payload_start: int = 0
    payload_end: int = 0
    checksum_offset: int = 0
    udp: bool = False

    @property
    def eligible(self):
        return self.kind == ELIGIBLE


def word(frame, offset):
    return (frame[offset] << 8) | frame[offset + 1]


def parse(frame):
    """Class and payload bounds of a stored frame (specification, section 2.2)."""
    length = len(frame)
    offset = 12
    if length < offset + 2:
        return Parse(NOT_IP)
    ethertype = word(frame, offset)
    for _ in range(2):
        if ethertype not in VLAN_TYPES:
            break
        offset += 4
        if length < offset + 2:
            return Parse(NOT_IP)
        ethertype = word(frame, offset)
    ip_start = offset + 2

    if ethertype == ETHERTYPE_IPV4:
        if length < ip_start + 1:
            return Parse(BAD_HEADER)
        version = frame[ip_start] >> 4
        ihl = frame[ip_start] & 0xF
        if version != 4 or ihl < 5:
            return Parse(BAD_HEADER)
        ip_header = 4 * ihl
        if length < ip_start + 20:
            return Parse(BAD_HEADER)
        flags_fragment = word(frame, ip_start + 6)
        if flags_fragment & 0x3FFF:
            return Parse(FRAGMENT)
        protocol = frame[ip_start + 9]
        ip_length = word(frame, ip_start + 2)
    elif ethertype == ETHERTYPE_IPV6:
        if length < ip_start + 1:
            return Parse(BAD_HEADER)
        if frame[ip_start] >> 4 != 6:
            return Parse(BAD_HEADER)
        ip_header = 40
        if length < ip_start + 40:
            return Parse(BAD_HEADER)
        protocol = frame[ip_start + 6]
        ip_length = 40 + word(frame, ip_start + 4)
    else:
        return Parse(NOT_IP)

    if protocol not in (TCP, UDP):
        return Parse(OTHER_PROTOCOL)
    l4_start = ip_start + ip_header
    if protocol == TCP:
        if length < l4_start + 13:
            return Parse(BAD_HEADER)
        data_offset = frame[l4_start + 12] >> 4
        if data_offset < 5:
            return Parse(BAD_HEADER)
        l4_header = 4 * data_offset
        checksum_offset = l4_start + 16
    else:
        l4_header = 8
        checksum_offset = l4_start + 6
    if ip_length < ip_header + l4_header:
        return Parse(BAD_HEADER)
    if length < l4_start + l4_header:
        return Parse(BAD_HEADER)
    payload_start = l4_start + l4_header
    payload_end = min(ip_start + ip_length, length)
    return Parse(ELIGIBLE, payload_start, max(payload_start, payload_end), checksum_offset, protocol == UDP)


# ---------------------------------------------------------------------------
# Runs, Luhn and flow state
# ---------------------------------------------------------------------------

def luhn_ok(values):
    total = 0
    for place, value in enumerate(reversed(values)):
        if place % 2:
            value *= 2
            if value > 9:
                value -= 9
        total += value
    return total % 10 == 0


@dataclass
class FlowState:
    """An open run at a payload end: digit values, last 18 kept."""

    open: bool = False
    separator: bool = False
    digits: tuple = ()


@dataclass
class Scan:
    masked: list = field(default_factory=list)
    matches: int = 0
    empty_matches: int = 0
    state: FlowState = field(default_factory=FlowState)


def test_run(digits, scan):
    """digits are (value, byte position or None for a carried digit)."""
    values = [value for value, _ in digits]
    for size in range(19, 12, -1):
        if size <= len(values) and luhn_ok(values[-size:]):
            covered = [place for _, place in digits[-size:-4] if place is not None]
            scan.masked.extend(covered)
            # A match that covers only carried digits masks nothing, and whether
            # PANS_MASKED counts it is left open, so it is kept apart.
            if covered:
                scan.matches += 1
            else:
                scan.empty_matches += 1
            return


def scan_payload(frame, start, end, state):
    """Masking of section 2.1 over frame[start:end], starting from a flow's state."""
    scan = Scan()
    is_open = state.open
    separator = state.separator
    digits = [(value, None) for value in state.digits] if is_open else []
    for place in range(start, end):
        byte = frame[place]
        if 0x30 <= byte <= 0x39:
            if not is_open:
                is_open = True
                digits = []
            digits.append((byte - 0x30, place))
            separator = False
            if len(digits) > 19:
                del digits[0]
        elif byte in SEPARATORS:
            if is_open:
                if separator:
                    test_run(digits, scan)
                    is_open = False
                    separator = False
                else:
                    separator = True
        else:
            if is_open:
                test_run(digits, scan)
                is_open = False
                separator = False
    if is_open:
        test_run(digits, scan)
        kept = tuple(value for value, _ in digits[-CARRY_DIGITS:])
        scan.state = FlowState(True, separator, kept)
    else:
        scan.state = FlowState()
    return scan


# ---------------------------------------------------------------------------
# Checksum
# ---------------------------------------------------------------------------

def fold(value):
    while value >> 16:
        value = (value & 0xFFFF) + (value >> 16)
    return value


def ones_add(first, second):
    return fold(first + second)


def new_checksum(received, masked, frame):
    """RFC 1624 equation 3 with the masked bytes' deltas (section 2.4)."""
    delta = 0
    for place in masked:
        term = frame[place] - MASK_BYTE
        delta += term << 8 if place % 2 == 0 else term
    delta = fold(delta)
    value = ~ones_add(~received & 0xFFFF, ~delta & 0xFFFF) & 0xFFFF
    return 0xFFFF if value == 0 else value


# ---------------------------------------------------------------------------
# Frames
# ---------------------------------------------------------------------------

@dataclass
class Result:
    data: bytes
    flow: int
    parse: Parse
    masked: list
    matches: int
    empty_matches: int
    truncated: bool
    mask_enable: bool
    segment: int = 0
    index: int = 0
    address: int = 0
    beats: int = 0
    would_mask: list = field(default_factory=list)

    @property
    def rewritten(self):
        return bool(self.masked)


def mask_frame(frame, flow, flows, mask_enable=True):
    """One stored frame through the block. flows maps flow index to FlowState."""
    info = parse(frame)
    if not info.eligible or info.payload_end <= info.payload_start:
        return Result(bytes(frame), flow, info, [], 0, 0, False, mask_enable)
    scan = scan_payload(frame, info.payload_start, info.payload_end, flows.get(flow, FlowState()))
    flows[flow] = scan.state
    if not mask_enable:
        # Whether PANS_MASKED counts the matches of a frame with masking off is left open.
        return Result(bytes(frame), flow, info, [], 0, scan.matches, False, mask_enable, would_mask=scan.masked)
    out = bytearray(frame)
    masked = sorted(scan.masked)
    if masked:
        for place in masked:
            out[place] = MASK_BYTE
        received = word(frame, info.checksum_offset)
        if not (info.udp and received == 0):
            checksum = new_checksum(received, masked, frame)
            out[info.checksum_offset] = checksum >> 8
            out[info.checksum_offset + 1] = checksum & 0xFF
    return Result(bytes(out), flow, info, masked, scan.matches, scan.empty_matches, False, mask_enable, would_mask=masked)


def beats_of(frame):
    """(data bytes, byte count) of each 16-byte beat."""
    return [(frame[at:at + BEAT_BYTES], min(BEAT_BYTES, len(frame) - at)) for at in range(0, len(frame), BEAT_BYTES)]


class Engine:
    """The block at beat level on the ingress, frame level on the egress.

    A core reset loses the partial frame and every stored frame that has not
    left. Which of them have left depends on timing, so the results keep a
    segment number (the count of core resets) and the bench skips the rest of
    a segment at a reset.
    """

    def __init__(self):
        self.results = []
        self.segment = 0
        self.mask_enable = True
        self.address = 0
        self.counts = dict.fromkeys(COUNTERS, 0)
        self.uncertain_pans = 0
        self.flows = {}
        self.pending = []
        self.dropping = False
        self.reset()

    def reset(self):
        self.segment += 1
        self.flows = {}
        self.pending = []
        self.dropping = True
        self.truncating = False
        self.truncating_counted = False
        self.address = 0
        self.counts = dict.fromkeys(COUNTERS, 0)
        self.uncertain_pans = 0

    def clear_counters(self):
        self.counts = dict.fromkeys(COUNTERS, 0)
        self.uncertain_pans = 0

    def beat(self, data, count, flow, last):
        """One ingress beat. Returns 'dropped', 'stored' or 'truncated' for it."""
        if self.dropping:
            self.counts["beats_dropped"] += 1
            self.dropping = not last
            return "dropped"
        if self.truncating:
            if not self.truncating_counted:
                self.counts["frames_truncated"] += 1
                self.results[-1].truncated = True
                self.truncating_counted = True
            self.truncating = not last
            return "truncated"
        if not self.pending:
            self.pending_flow = flow
            self.pending_mask = self.mask_enable
        self.pending.append(bytes(data[:count]))
        if last or len(self.pending) == MAX_BEATS:
            self._close()
            self.truncating = not last
            self.truncating_counted = False
        return "stored"

    def _close(self):
        frame = b"".join(self.pending)
        beats = len(self.pending)
        self.pending = []
        result = mask_frame(frame, self.pending_flow, self.flows, self.pending_mask)
        result.segment = self.segment
        result.index = len(self.results)
        result.address = self.address
        result.beats = beats
        self.address = (self.address + beats) % 1536
        self.results.append(result)
        self.counts["frames_in"] += 1
        self.counts["frames_out"] += 1
        self.counts["frames_passed"] += not result.parse.eligible
        self.counts["frames_rewritten"] += result.rewritten
        self.counts["pans_masked"] += result.matches
        self.uncertain_pans += result.empty_matches

    def frame(self, data, flow):
        """A whole frame as beats; returns the per-beat fates."""
        pieces = beats_of(data)
        return [self.beat(piece, count, flow, at == len(pieces) - 1) for at, (piece, count) in enumerate(pieces)]
