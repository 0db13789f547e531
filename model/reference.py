"""Transaction-level reference model of rob_top."""

from dataclasses import dataclass, field

BEATS = 64
MAX_LENGTH = 128
CHANNELS = 8

STATUS_CRC = 0x01
STATUS_FRAMING = 0x02

COUNTER_ADDRESSES = {0x010: "DROP", 0x014: "FRAME", 0x018: "CRC", 0x01C: "SECTOR", 0x020: "COMPLETION"}


def crc16_t10dif(data, crc=0):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x8BB7) if crc & 0x8000 else crc << 1
            crc &= 0xFFFF
    return crc


def sector_bytes(beats):
    return b"".join(beat.to_bytes(8, "little") for beat in beats)


def sector_crc(beats):
    return crc16_t10dif(sector_bytes(beats))


@dataclass
class HostSector:
    tag: int
    offset: int
    beats: list
    final: bool
    error: bool

    @property
    def tuser(self):
        return (self.final << 8) | (self.error << 7) | self.offset


@dataclass
class Completion:
    tag: int
    status: int

    @property
    def data(self):
        return (self.status << 8) | self.tag


@dataclass
class _Row:
    length: int
    pick: int = 0
    status: int = 0
    held: dict = field(default_factory=dict)


@dataclass
class _Transfer:
    tag: int
    offset: int
    generation: int


class Rob:
    """Sectors leave as soon as they are in order, so the host order is the
    release order of a block that is never held back."""

    def __init__(self, commands=64, counter_clear=False):
        if not 32 <= commands <= 64:
            raise ValueError("COMMANDS must be 32 to 64")
        self.commands = commands
        self.counter_clear = counter_clear
        self.ready = True
        self.rows = {}
        self.generation = {}
        self.transfers = {}
        self.host = []
        self.completions = []
        self.counters = dict(DROP=0, FRAME=0, CRC=0, SECTOR=0, COMPLETION=0)

    # command open

    def open(self, tag, length):
        """Returns False where the register write ends with an error."""
        if not 0 <= tag <= 0xFF:
            raise ValueError("tag is 8 bits")
        if not self.ready:
            return False
        if not 1 <= length <= MAX_LENGTH or tag >> 2 >= self.commands:
            return False
        if tag in self.rows:
            raise RuntimeError(f"tag {tag:#04x} opened while still open")
        self.rows[tag] = _Row(length)
        self.generation[tag] = self.generation.get(tag, 0) + 1
        return True

    def is_open(self, tag):
        return tag in self.rows

    # channel side

    def begin(self, channel, tag, offset):
        """First beat of a sector on a channel."""
        if not 0 <= channel < CHANNELS:
            raise ValueError("channel is 0 to 7")
        if channel in self.transfers:
            raise RuntimeError(f"channel {channel} already carries a sector")
        self.transfers[channel] = _Transfer(tag, offset, self.generation.get(tag, 0))

    def end(self, channel, beats, guard, last_ok=True):
        """Last beat of the sector on a channel. Returns "accepted" or the drop reason."""
        transfer = self.transfers.pop(channel)
        if len(beats) != BEATS:
            raise ValueError("a sector is 64 beats")
        tag, offset = transfer.tag, transfer.offset
        if not last_ok:
            self.counters["FRAME"] += 1

        # checks in order of precedence
        row = self.rows.get(tag)
        if transfer.generation != self.generation.get(tag, 0):
            reason = "stale"
        elif tag >> 2 >= self.commands:
            reason = "command out of range"
        elif row is None:
            reason = "not open"
        elif offset < row.pick or offset >= row.length:
            reason = "offset out of range"
        elif offset in row.held:
            reason = "duplicate"
        else:
            reason = "accepted"
        if reason != "accepted":
            self.counters["DROP"] += 1
            return reason

        row.held[offset] = (list(beats), guard & 0xFFFF, not last_ok)
        self._release(tag)
        return reason

    def arrive(self, channel, tag, offset, beats, guard, last_ok=True):
        self.begin(channel, tag, offset)
        return self.end(channel, beats, guard, last_ok)

    # release

    def _release(self, tag):
        row = self.rows[tag]
        while row.pick in row.held:
            beats, guard, framing = row.held.pop(row.pick)
            crc_error = sector_crc(beats) != guard
            if crc_error:
                self.counters["CRC"] += 1
                row.status |= STATUS_CRC
            if framing:
                row.status |= STATUS_FRAMING
            final = row.pick == row.length - 1
            self.host.append(HostSector(tag, row.pick, beats, final, crc_error or framing))
            self.counters["SECTOR"] += 1
            row.pick += 1
            if final:
                self.completions.append(Completion(tag, row.status))
                self.counters["COMPLETION"] += 1
                del self.rows[tag]
                return

    # counters

    def count(self, events):
        """Events of one clk edge, as counts by counter name."""
        for name, number in events.items():
            self.counters[name] = (self.counters[name] + number) & 0xFFFFFFFF

    def read_counter(self, address, events=None):
        """Returns the value, or None where the read ends with pslverr. The events of
        the edge that takes the read are counted after it."""
        name = _counter_name(address)
        value = self.counters[name] if self.ready else None
        self.count(events or {})
        return value

    def write_counter(self, address, events=None):
        """A clear from release 1.1 on. Returns the value before the clear, or None
        where the write ends with pslverr."""
        name = _counter_name(address)
        if not (self.counter_clear and self.ready):
            self.count(events or {})
            return None
        value = self.counters[name]
        self.counters[name] = 0
        self.count(events or {})
        return value

    # results

    def output(self, tag):
        return [sector for sector in self.host if sector.tag == tag]


def _counter_name(address):
    if address not in COUNTER_ADDRESSES:
        raise ValueError(f"{address:#05x} is not a counter")
    return COUNTER_ADDRESSES[address]
