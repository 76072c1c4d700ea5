# ============================================================================
# rce_model.py         Reference model of the combiner at packet level
# ============================================================================

import struct

# ============================================================================
# Encodings
# ============================================================================
OPS = 64
SOURCES = 64
LINES = 8
ELEMS = 16
PARK_ENTRIES = 32
PARK_SOURCE = 4

INT32 = 0
FP32 = 1

IDLE = 0
ARMED = 1
DRAINING = 2
DISARMING = 3

MALFORMED = 0
SEQUENCE = 1
NOT_ARMED = 2
DTYPE = 3
RANK = 4
DUPLICATE = 5
REMOVED = 6

CANONICAL_NAN = 0x7FC00000
MASK32 = 0xFFFFFFFF


# ============================================================================
# Arithmetic
# ============================================================================
def fp32_add(a, b):
    """Binary32 sum of two bit patterns, rounded to nearest even."""
    sign_a, exp_a, frac_a = a >> 31, (a >> 23) & 0xFF, a & 0x7FFFFF
    sign_b, exp_b, frac_b = b >> 31, (b >> 23) & 0xFF, b & 0x7FFFFF

    # Specials
    nan_a = exp_a == 0xFF and frac_a != 0
    nan_b = exp_b == 0xFF and frac_b != 0
    if nan_a or nan_b:
        return CANONICAL_NAN
    inf_a = exp_a == 0xFF
    inf_b = exp_b == 0xFF
    if inf_a and inf_b:
        return a if sign_a == sign_b else CANONICAL_NAN
    if inf_a:
        return a
    if inf_b:
        return b

    # Exact sum in units of 2^-149
    def scaled(sign, exp, frac):
        if exp == 0:
            magnitude = frac
        else:
            magnitude = (frac | 0x800000) << (exp - 1)
        return -magnitude if sign else magnitude

    total = scaled(sign_a, exp_a, frac_a) + scaled(sign_b, exp_b, frac_b)
    if total == 0:
        if frac_a == 0 and exp_a == 0 and frac_b == 0 and exp_b == 0:
            return (sign_a & sign_b) << 31
        return 0
    sign = 1 if total < 0 else 0
    magnitude = -total if sign else total

    # Subnormal range is exact
    top = magnitude.bit_length() - 1
    if top < 23:
        return (sign << 31) | magnitude

    # Round to 24 significant bits
    shift = top - 23
    mantissa = magnitude >> shift
    if shift > 0:
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and (mantissa & 1)):
            mantissa += 1
    exponent = shift + 1
    if mantissa == 1 << 24:
        mantissa >>= 1
        exponent += 1
    if exponent >= 0xFF:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | (exponent << 23) | (mantissa & 0x7FFFFF)


def int32_add(a, b):
    return (a + b) & MASK32


def line_add(dtype, left, right):
    add = fp32_add if dtype == FP32 else int32_add
    return [add(x, y) for x, y in zip(left, right)]


def rank_order_sum(dtype, contributions):
    """Sum of {rank: element list} in increasing rank order."""
    total = None
    for rank in sorted(contributions):
        if total is None:
            total = list(contributions[rank])
        else:
            total = line_add(dtype, total, contributions[rank])
    return total


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


# ============================================================================
# Descriptors
# ============================================================================
def make_desc(op, rank, line, last, dtype):
    return (op & 0x3F) | ((rank & 0x3F) << 6) | ((line & 7) << 12) \
        | ((1 if last else 0) << 15) | ((dtype & 3) << 16)


def split_desc(desc):
    return {
        "op": desc & 0x3F,
        "rank": (desc >> 6) & 0x3F,
        "line": (desc >> 12) & 7,
        "last": (desc >> 15) & 1,
        "dtype": (desc >> 16) & 3,
    }


def packet(op, rank, lines, dtype, data):
    """Beats of a well-formed packet, data[line] being an element list."""
    return [(make_desc(op, rank, line, line == lines - 1, dtype), data[line])
            for line in range(lines)]


# ============================================================================
# Combiner
# ============================================================================
class Operation:
    def __init__(self):
        self.state = IDLE
        self.pending = set()
        self.lines = 1
        self.dtype = INT32
        self.failed = False
        self.sums = [None] * LINES
        self.locked = False
        self.timer = 0

    def expected(self):
        return min(self.pending) if self.pending else None


class Context:
    """What a port or the replay does with the beats that follow a head."""
    def __init__(self):
        self.mode = "head"
        self.op = 0
        self.rank = 0
        self.line = 0
        self.entry = None


class Combiner:
    """Packet-level model of the order check, park buffer and drain.

    Beats are handed in one at a time in the order in which the order check
    judges them. A head that must park while the park buffer is full is
    refused (beat returns False) and must be offered again later.
    """

    def __init__(self):
        self.ops = [Operation() for _ in range(OPS)]
        self.ports = [Context() for _ in range(4)]
        self.park = [None] * PARK_ENTRIES
        self.results = []
        self.errors = []
        self.err_flags = 0
        self.err_count = 0
        self.err_last = None
        self.failed_flags = 0

    # Registers
    def op_status(self, op):
        operation = self.ops[op]
        value = operation.state | (int(operation.failed) << 2)
        if operation.state == ARMED:
            value |= (operation.expected() or 0) << 8
            value |= len(operation.pending) << 16
        return value

    def park_used(self):
        return sum(1 for entry in self.park if entry is not None)

    def err_last_word(self):
        if self.err_last is None:
            return 0
        kind, op, rank, source = self.err_last
        return op | (rank << 6) | (source << 12) | (kind << 16)

    # Commands
    def arm(self, op, mask, lines, dtype):
        operation = self.ops[op]
        if operation.state != IDLE or mask == 0 or dtype > 1:
            return False
        operation.state = ARMED
        operation.pending = {r for r in range(SOURCES) if (mask >> r) & 1}
        operation.lines = lines
        operation.dtype = dtype
        operation.failed = False
        operation.sums = [None] * LINES
        operation.locked = False
        self.failed_flags &= ~(1 << op)
        return True

    def disarm(self, op):
        operation = self.ops[op]
        if operation.state == IDLE:
            return True
        if operation.state != ARMED:
            return False
        for port, context in enumerate(self.ports):
            if context.mode in ("summing", "parking") and context.op == op:
                if context.mode == "parking":
                    self.park[context.entry] = None
                self._error(REMOVED, op, context.rank, port)
                context.mode = "dropping"
        for index, entry in enumerate(self.park):
            if entry is not None and entry["op"] == op:
                self.park[index] = None
                self._error(REMOVED, op, entry["rank"], PARK_SOURCE)
        operation.state = DISARMING
        operation.pending = set()
        operation.locked = False
        operation.timer = 16
        return True

    def tick(self, cycles=1):
        """Lets disarming operations return to idle."""
        for operation in self.ops:
            if operation.state == DISARMING:
                operation.timer -= cycles
                if operation.timer <= 0:
                    operation.state = IDLE

    # Beats
    def beat(self, port, desc, data):
        context = self.ports[port]
        fields = split_desc(desc)

        if context.mode == "dropping":
            if self._follows(context, fields):
                context.line = fields["line"]
                if fields["last"]:
                    context.mode = "head"
                return True
            context.mode = "head"

        if context.mode in ("summing", "parking"):
            if self._follows(context, fields) and self._last_ok(context, fields):
                self._continue(port, context, fields, data)
                return True
            self._end_broken(port, context)

        return self._head(port, context, fields, data)

    def _follows(self, context, fields):
        return fields["op"] == context.op and fields["rank"] == context.rank \
            and fields["line"] == context.line + 1

    def _last_ok(self, context, fields):
        lines = self.ops[context.op].lines
        return bool(fields["last"]) == (fields["line"] == lines - 1)

    def _head(self, port, context, fields, data):
        op, rank = fields["op"], fields["rank"]
        operation = self.ops[op]

        kind = None
        if fields["dtype"] > 1:
            kind = MALFORMED
        elif fields["line"] != 0:
            kind = SEQUENCE
        elif operation.state != ARMED:
            kind = NOT_ARMED
        elif fields["dtype"] != operation.dtype:
            kind = DTYPE
        elif rank not in operation.pending:
            kind = RANK
        elif self._in_progress(op, rank):
            kind = DUPLICATE

        if kind is not None:
            self._error(kind, op, rank, port)
            context.op, context.rank, context.line = op, rank, fields["line"]
            context.mode = "head" if fields["last"] else "dropping"
            return True

        if rank == operation.expected() and not operation.locked:
            context.op, context.rank, context.line = op, rank, 0
            context.mode = "summing"
            operation.locked = True
            self._sum_line(op, 0, data)
            if operation.lines == 1:
                self._finish_summed(context)
            return True

        if rank == operation.expected():
            # The expected rank is already locked by another packet, which is
            # the duplicate case above, so this cannot happen.
            raise AssertionError("expected rank locked without a duplicate")

        free = [i for i, entry in enumerate(self.park) if entry is None]
        if not free:
            return False
        entry = free[0]
        self.park[entry] = {"op": op, "rank": rank, "lines": [data],
                            "complete": operation.lines == 1}
        context.op, context.rank, context.line = op, rank, 0
        context.entry = entry
        context.mode = "head" if operation.lines == 1 else "parking"
        self._replay()
        return True

    def _in_progress(self, op, rank):
        for context in self.ports:
            if context.mode in ("summing", "parking") and \
                    context.op == op and context.rank == rank:
                return True
        for entry in self.park:
            if entry is not None and entry["op"] == op and entry["rank"] == rank:
                return True
        return False

    def _continue(self, port, context, fields, data):
        operation = self.ops[context.op]
        context.line = fields["line"]
        if context.mode == "summing":
            self._sum_line(context.op, context.line, data)
            if context.line == operation.lines - 1:
                self._finish_summed(context)
        else:
            entry = self.park[context.entry]
            entry["lines"].append(data)
            if context.line == operation.lines - 1:
                entry["complete"] = True
                context.mode = "head"
                self._replay()

    def _sum_line(self, op, line, data):
        operation = self.ops[op]
        if operation.sums[line] is None:
            operation.sums[line] = list(data)
        else:
            operation.sums[line] = line_add(operation.dtype,
                                            operation.sums[line], data)

    def _finish_summed(self, context):
        operation = self.ops[context.op]
        operation.locked = False
        context.mode = "head"
        self._clear_rank(context.op, context.rank)

    def _end_broken(self, port, context):
        operation = self.ops[context.op]
        self._error(SEQUENCE, context.op, context.rank, port)
        if context.mode == "summing":
            operation.locked = False
        else:
            self.park[context.entry] = None
        operation.failed = True
        self.failed_flags |= 1 << context.op
        context.mode = "head"
        self._clear_rank(context.op, context.rank)

    def _clear_rank(self, op, rank):
        operation = self.ops[op]
        operation.pending.discard(rank)
        if not operation.pending:
            self._complete(op)
        else:
            self._replay()

    def _replay(self):
        progress = True
        while progress:
            progress = False
            for index, entry in enumerate(self.park):
                if entry is None or not entry["complete"]:
                    continue
                operation = self.ops[entry["op"]]
                if operation.state != ARMED or operation.locked:
                    continue
                if entry["rank"] != operation.expected():
                    continue
                self.park[index] = None
                for line, data in enumerate(entry["lines"]):
                    self._sum_line(entry["op"], line, data)
                operation.pending.discard(entry["rank"])
                if not operation.pending:
                    self._complete(entry["op"])
                progress = True

    def _complete(self, op):
        operation = self.ops[op]
        operation.state = DRAINING
        lines = [operation.sums[line] for line in range(operation.lines)]
        self.results.append({"op": op, "failed": operation.failed,
                             "dtype": operation.dtype, "lines": lines})

    def drain(self, op):
        """The last line of a draining operation left on the result port."""
        if self.ops[op].state == DRAINING:
            self.ops[op].state = IDLE

    def _error(self, kind, op, rank, source):
        self.errors.append((kind, op, rank, source))
        self.err_flags |= 1 << kind
        self.err_count = min(self.err_count + 1, 0xFFFF)
        self.err_last = (kind, op, rank, source)

    # Scheduling
    def run(self, streams):
        """Offers the beats of each port in turn, one beat per port per round.

        streams holds a list of (desc, data) per port. A refused head is
        offered again in the next round. Returns False on a stall.
        """
        positions = [0] * len(streams)
        while any(positions[p] < len(streams[p]) for p in range(len(streams))):
            moved = False
            for port, stream in enumerate(streams):
                if positions[port] < len(stream):
                    desc, data = stream[positions[port]]
                    if self.beat(port, desc, data):
                        positions[port] += 1
                        moved = True
            if not moved:
                return False
        return True
