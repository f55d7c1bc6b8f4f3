import numpy as np
import pytest

from checks import check_same
from model.content import (QAM256, QPSK, Descriptor, PlaylistEntry, Segment, Slot, SlotEntry,
                           StreamContent, build_image, bytes_to_words, expand_playlist,
                           read_playlist)

TYPED_DESCRIPTOR = Descriptor(
    size=2, cp_type=1, window=5, phase_enable=True, stage_scale=0x7FD, output_gain=0x1234,
    phase_offset=0xABCD, grid_bytes=1272, carrier_blocks=106,
    segments=(Segment(3, 100, 2, QAM256, True, 0xAAA, 0x4321),))

TYPED_WORDS = [0x0007FDD6, 0xABCD1234, 0x006A04F8, 0, 0x85026403, 0x43210AAA] + [0] * 14


def test_descriptor_words_typed():
    check_same(TYPED_DESCRIPTOR.encode(), TYPED_WORDS, "descriptor words")


def test_descriptor_bytes_little_endian():
    data = TYPED_DESCRIPTOR.encode_bytes()
    assert len(data) == 80
    assert data[:4] == bytes([0xD6, 0xFD, 0x07, 0x00])


def test_descriptor_round_trip():
    rng = np.random.default_rng(3)
    for _ in range(200):
        segments = tuple(Segment(int(rng.integers(0, 128)), int(rng.integers(0, 128)),
                                 int(rng.integers(0, 4)), int(rng.integers(0, 8)),
                                 bool(rng.integers(0, 2)), int(rng.integers(0, 4096)),
                                 int(rng.integers(0, 65536)))
                         for _ in range(int(rng.integers(0, 9))))
        descriptor = Descriptor(int(rng.integers(0, 4)), int(rng.integers(0, 4)),
                                int(rng.integers(0, 8)), bool(rng.integers(0, 2)),
                                int(rng.integers(0, 2048)), int(rng.integers(0, 65536)),
                                int(rng.integers(0, 65536)), int(rng.integers(0, 4096)),
                                int(rng.integers(0, 256)), segments)
        assert Descriptor.decode(descriptor.encode()) == descriptor.normalized()


def test_field_overflow_rejected():
    with pytest.raises(ValueError):
        TYPED_DESCRIPTOR.with_fields(stage_scale=0x800).encode()


def test_slot_and_playlist_entries_typed():
    check_same(list(SlotEntry(0x12345678, 14, True).encode()),
               [0x78, 0x56, 0x34, 0x12, 14, 1, 0, 0], "slot entry")
    check_same(list(PlaylistEntry(0x00ABCDE8, 300, True).encode()),
               [0xE8, 0xCD, 0xAB, 0x00, 0x2C, 0x01, 1] + [0] * 9, "playlist entry")


def small_content(address, grid_value):
    segment = Segment(0, 0, 0, QPSK, True, 0xFFF, 100)
    descriptor = Descriptor(size=0, grid_bytes=12, carrier_blocks=1, segments=(segment,))
    symbols = [(descriptor, bytes([grid_value] * 12)), (descriptor, bytes(range(12)))]
    return StreamContent(address, [Slot(symbols), Slot(symbols, frame_end=True)])


def test_image_layout():
    streams = [None] * 12
    streams[0] = small_content(0x1000, 0xA5)
    streams[7] = small_content(0x2000, 0x3C)
    image = build_image(0x100, streams)
    words = image.words()

    # table entry of stream 0 at the base, stream 7 at base + 112
    assert words[0x100 >> 3] == 0x1000 | (2 << 32) | (1 << 48)
    assert words[(0x100 + 16 * 7) >> 3] == 0x2000 | (2 << 32) | (1 << 48)
    assert words[(0x100 + 16) >> 3] == 1 << 32

    # two slot entries pointing at one stored record group
    first = SlotEntry.decode(image.read(0x1000, 8))
    second = SlotEntry.decode(image.read(0x1008, 8))
    assert first.first_symbol == second.first_symbol == 0x1010
    assert (first.frame_end, second.frame_end) == (False, True)

    # 80 + 12 bytes padded to 96
    assert image.read(0x1010 + 80, 12) == bytes([0xA5] * 12)
    assert image.read(0x1010 + 96 + 80, 12) == bytes(range(12))

    # SDRAM A holds bytes 0 to 3 of a word
    sdram_a, sdram_b = image.split(words)
    address = (0x1010 + 80) >> 3
    assert sdram_a[address] == 0xA5A5A5A5
    assert sdram_b[address] == 0xA5A5A5A5
    assert sdram_a[0x1000 >> 3] == 0x1010

    assert read_playlist(image, 0x100, 3) is None
    slots = read_playlist(image, 0x100, 7)
    original = expand_playlist(streams[7].slots)
    assert expand_playlist(slots) == [(d.normalized(), g, e) for d, g, e in original]


def test_overlapping_regions_rejected():
    streams = [None] * 12
    streams[0] = small_content(0x1000, 1)
    streams[1] = small_content(0x1040, 2)
    with pytest.raises(ValueError):
        build_image(0x100, streams)


def test_record_length_must_match():
    segment = Segment(0, 0, 0, QPSK, True, 0xFFF, 100)
    descriptor = Descriptor(size=0, grid_bytes=12, carrier_blocks=1, segments=(segment,))
    streams = [None] * 12
    streams[0] = StreamContent(0x1000, [Slot([(descriptor, bytes(11))])])
    with pytest.raises(ValueError):
        build_image(0x100, streams)


def test_word_check_catches_flipped_bit():
    words = TYPED_DESCRIPTOR.encode()
    words[4] ^= 1 << 17
    with pytest.raises(AssertionError):
        check_same(words, TYPED_WORDS, "descriptor words")


def test_round_trip_catches_corrupted_byte():
    data = bytearray(TYPED_DESCRIPTOR.encode_bytes())
    data[8] ^= 0x40
    decoded = Descriptor.decode(bytes_to_words(bytes(data)))
    assert decoded != TYPED_DESCRIPTOR.normalized()


def test_reserved_bits_ignored():
    data = bytearray(TYPED_DESCRIPTOR.encode_bytes())
    data[9] ^= 0x40
    decoded = Descriptor.decode(bytes_to_words(bytes(data)))
    assert decoded == TYPED_DESCRIPTOR.normalized()
