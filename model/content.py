"""Descriptor, slot and playlist formats and the SDRAM image builder."""

from dataclasses import dataclass, field, replace

DESCRIPTOR_WORDS = 20
DESCRIPTOR_BYTES = 80
SEGMENTS = 8
MAX_GRID_BYTES = 1536
PLAYLIST_ENTRY_BYTES = 16
SLOT_ENTRY_BYTES = 8
STREAMS = 12

SIZE_CODES = {512: 0, 1024: 1, 2048: 2}
SIZES = {code: size for size, code in SIZE_CODES.items()}

CP_NORMAL, CP_LONG, CP_EXTENDED = 0, 1, 2

BPSK, PI2_BPSK, QPSK, QAM16, QAM64, QAM256 = range(6)
MODULATION_BITS = {BPSK: 1, PI2_BPSK: 1, QPSK: 2, QAM16: 4, QAM64: 6, QAM256: 8}


def _field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def _put(value, low, width, name):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name}={value} does not fit {width} bits")
    return value << low


@dataclass(frozen=True)
class Segment:
    first_block: int = 0
    last_block: int = 0
    stride: int = 0
    modulation: int = QPSK
    valid: bool = True
    mask: int = 0xFFF
    gain: int = 0

    def encode(self):
        first = (_put(self.first_block, 0, 7, "first_block")
                 | _put(self.last_block, 8, 7, "last_block")
                 | _put(self.stride, 16, 2, "stride")
                 | _put(self.modulation, 24, 3, "modulation")
                 | _put(int(self.valid), 31, 1, "valid"))
        second = _put(self.mask, 0, 12, "mask") | _put(self.gain, 16, 16, "gain")
        return [first, second]

    @classmethod
    def decode(cls, first, second):
        return cls(first_block=_field(first, 0, 7), last_block=_field(first, 8, 7),
                   stride=_field(first, 16, 2), modulation=_field(first, 24, 3),
                   valid=bool(_field(first, 31, 1)), mask=_field(second, 0, 12),
                   gain=_field(second, 16, 16))

    def blocks(self):
        return range(self.first_block, self.last_block + 1, 1 << self.stride)

    def subcarriers(self):
        """Subcarriers as written, in increasing k."""
        return [12 * block + i for block in self.blocks()
                for i in range(12) if self.mask >> i & 1]


INVALID_SEGMENT = Segment(valid=False, mask=0, modulation=0)


@dataclass(frozen=True)
class Descriptor:
    size: int = SIZE_CODES[2048]
    cp_type: int = CP_NORMAL
    window: int = 0
    phase_enable: bool = False
    stage_scale: int = 0
    output_gain: int = 0
    phase_offset: int = 0
    grid_bytes: int = 0
    carrier_blocks: int = 1
    segments: tuple = field(default_factory=tuple)

    def __post_init__(self):
        if len(self.segments) > SEGMENTS:
            raise ValueError("at most eight segments")

    def segment_list(self):
        return list(self.segments) + [INVALID_SEGMENT] * (SEGMENTS - len(self.segments))

    def with_fields(self, **changes):
        return replace(self, **changes)

    def encode(self):
        words = [0] * DESCRIPTOR_WORDS
        words[0] = (_put(self.size, 0, 2, "size") | _put(self.cp_type, 2, 2, "cp_type")
                    | _put(self.window, 4, 3, "window")
                    | _put(int(self.phase_enable), 7, 1, "phase_enable")
                    | _put(self.stage_scale, 8, 11, "stage_scale"))
        words[1] = (_put(self.output_gain, 0, 16, "output_gain")
                    | _put(self.phase_offset, 16, 16, "phase_offset"))
        words[2] = (_put(self.grid_bytes, 0, 12, "grid_bytes")
                    | _put(self.carrier_blocks, 16, 8, "carrier_blocks"))
        for j, segment in enumerate(self.segment_list()):
            words[4 + 2 * j:6 + 2 * j] = segment.encode()
        return words

    def encode_bytes(self):
        return words_to_bytes(self.encode())

    @classmethod
    def decode(cls, words):
        if len(words) != DESCRIPTOR_WORDS:
            raise ValueError("a descriptor has 20 words")
        segments = tuple(Segment.decode(words[4 + 2 * j], words[5 + 2 * j])
                         for j in range(SEGMENTS))
        return cls(size=_field(words[0], 0, 2), cp_type=_field(words[0], 2, 2),
                   window=_field(words[0], 4, 3),
                   phase_enable=bool(_field(words[0], 7, 1)),
                   stage_scale=_field(words[0], 8, 11),
                   output_gain=_field(words[1], 0, 16),
                   phase_offset=_field(words[1], 16, 16),
                   grid_bytes=_field(words[2], 0, 12),
                   carrier_blocks=_field(words[2], 16, 8), segments=segments)

    def normalized(self):
        """The same descriptor with all eight segment slots filled."""
        return replace(self, segments=tuple(self.segment_list()))


def words_to_bytes(words):
    return b"".join(int(word).to_bytes(4, "little") for word in words)


def bytes_to_words(data):
    if len(data) % 4:
        raise ValueError("byte count is not a multiple of 4")
    return [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]


def pad8(data):
    return bytes(data) + bytes(-len(data) % 8)


def record_grid_length(descriptor):
    """Grid bytes that the fetch reads for a record, as the fault rules cap it."""
    return min(descriptor.grid_bytes, MAX_GRID_BYTES)


def encode_record(descriptor, grid):
    length = record_grid_length(descriptor)
    grid = bytes(grid)
    if len(grid) != length:
        raise ValueError(f"record holds {length} grid bytes, {len(grid)} given")
    return pad8(descriptor.encode_bytes() + grid)


@dataclass(frozen=True)
class SlotEntry:
    first_symbol: int
    symbol_count: int
    frame_end: bool = False

    def encode(self):
        if self.first_symbol % 8:
            raise ValueError("first_symbol must be 8-byte aligned")
        if not 1 <= self.symbol_count <= 32:
            raise ValueError("symbol_count must be 1 to 32")
        return (self.first_symbol.to_bytes(4, "little") + bytes([self.symbol_count])
                + bytes([int(self.frame_end)]) + bytes(2))

    @classmethod
    def decode(cls, data):
        return cls(first_symbol=int.from_bytes(data[0:4], "little"),
                   symbol_count=data[4], frame_end=bool(data[5] & 1))


@dataclass(frozen=True)
class PlaylistEntry:
    slot_list: int
    slot_count: int
    enabled: bool = True

    def encode(self):
        if self.slot_list % 8:
            raise ValueError("slot_list must be 8-byte aligned")
        if not 1 <= self.slot_count <= 65535:
            raise ValueError("slot_count must be 1 to 65,535")
        return (self.slot_list.to_bytes(4, "little") + self.slot_count.to_bytes(2, "little")
                + bytes([int(self.enabled)]) + bytes(9))

    @classmethod
    def decode(cls, data):
        return cls(slot_list=int.from_bytes(data[0:4], "little"),
                   slot_count=int.from_bytes(data[4:6], "little"), enabled=bool(data[6] & 1))


@dataclass
class Slot:
    """Symbols of one slot as (descriptor, grid bytes) pairs."""
    symbols: list
    frame_end: bool = False


@dataclass
class StreamContent:
    address: int
    slots: list
    enabled: bool = True


def expand_playlist(slots):
    """Symbols of one pass through a playlist, each with its frame-end flag."""
    sequence = []
    for slot in slots:
        for index, (descriptor, grid) in enumerate(slot.symbols):
            last = index == len(slot.symbols) - 1
            sequence.append((descriptor, bytes(grid), slot.frame_end and last))
    return sequence


class SdramImage:
    """Byte image of the lockstep SDRAM pair, read back as 64-bit words."""

    def __init__(self):
        self.data = {}

    def write(self, address, payload):
        for offset, value in enumerate(payload):
            self.data[address + offset] = value

    def read(self, address, length):
        return bytes(self.data.get(address + i, 0) for i in range(length))

    def words(self):
        """Word address -> 64-bit value, bytes 0 to 3 in SDRAM A, 4 to 7 in B."""
        result = {}
        for address in sorted(self.data):
            word = address >> 3
            lane = address & 7
            result[word] = result.get(word, 0) | (self.data[address] << (8 * lane))
        return result

    @staticmethod
    def split(words):
        sdram_a = {address: value & 0xFFFFFFFF for address, value in words.items()}
        sdram_b = {address: value >> 32 for address, value in words.items()}
        return sdram_a, sdram_b


def build_image(playlist_base, streams):
    """Lay out the playlist table and every stream's slots and records.

    streams holds twelve StreamContent entries or None for an unused stream.
    Each stream's slot list starts at its own address and its records follow.
    Records with identical bytes inside one stream are stored once, so a
    frame can reuse a few slots many times.
    """
    if playlist_base % 8:
        raise ValueError("playlist base must be 8-byte aligned")
    if len(streams) != STREAMS:
        raise ValueError("twelve stream entries expected")
    image = SdramImage()
    table_end = playlist_base + STREAMS * PLAYLIST_ENTRY_BYTES
    occupied = [(playlist_base, table_end)]

    for stream, content in enumerate(streams):
        entry_address = playlist_base + PLAYLIST_ENTRY_BYTES * stream
        if content is None:
            image.write(entry_address, PlaylistEntry(0, 1, enabled=False).encode())
            continue
        if content.address % 8:
            raise ValueError(f"stream {stream} address must be 8-byte aligned")

        cursor = content.address + SLOT_ENTRY_BYTES * len(content.slots)
        placed = {}
        entries = []
        for slot in content.slots:
            records = b"".join(encode_record(d, g) for d, g in slot.symbols)
            if records not in placed:
                placed[records] = cursor
                image.write(cursor, records)
                cursor += len(records)
            entries.append(SlotEntry(placed[records], len(slot.symbols), slot.frame_end))

        image.write(content.address, b"".join(entry.encode() for entry in entries))
        image.write(entry_address,
                    PlaylistEntry(content.address, len(entries), content.enabled).encode())
        occupied.append((content.address, cursor))

    occupied.sort()
    for (start_a, end_a), (start_b, end_b) in zip(occupied, occupied[1:]):
        if start_b < end_a:
            raise ValueError(f"regions at {start_a:#x} and {start_b:#x} overlap")
    return image


def read_playlist(image, playlist_base, stream):
    """Walk one stream's playlist in an image the way the grid fetch does."""
    entry = PlaylistEntry.decode(image.read(playlist_base + PLAYLIST_ENTRY_BYTES * stream, 16))
    if not entry.enabled:
        return None
    slots = []
    for index in range(entry.slot_count):
        slot = SlotEntry.decode(image.read(entry.slot_list + SLOT_ENTRY_BYTES * index, 8))
        address = slot.first_symbol
        symbols = []
        for _ in range(slot.symbol_count):
            descriptor = Descriptor.decode(bytes_to_words(image.read(address, DESCRIPTOR_BYTES)))
            length = record_grid_length(descriptor)
            grid = image.read(address + DESCRIPTOR_BYTES, length)
            symbols.append((descriptor, grid))
            address += len(pad8(bytes(DESCRIPTOR_BYTES + length)))
        slots.append(Slot(symbols, slot.frame_end))
    return slots
