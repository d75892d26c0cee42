import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from tdf_model import (Config, capture_vectors, chain_word, confidence, cost_flags,  # noqa: E402
                       decode_variance, encode_variance, estimate, fuse, interpolate,
                       isqrt_rounded, join_lane_costs, kalman, make_record, pack_tile,
                       prefetch_beats, process_frame, process_site, rnd, split_record,
                       to_signed, warp)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ["workload", "small", "outer", "upward", "reset", "reset_noise", "pair_west", "pair_east"]


# published 64-bit vectors of the square root article
ARTICLE_VECTORS = [
    (0x0000_0000_0000_0000, 0x0_0000_0000),
    (0x0000_0000_0000_0001, 0x0_0000_0001),
    (0x0000_0000_0000_0002, 0x0_0000_0001),
    (0xFFFF_FFFF_FFFF_FFFF, 0x1_0000_0000),
    (0xFFFF_FFFF_FFFF_FFFE, 0x1_0000_0000),
    (0x0F0F_0F0F_0F0F_0F0F, 0x0_3E16_D092),
    (0xAAAA_AAAA_AAAA_AAAA, 0x0_D105_EB80),
    (0x5555_5555_5555_5555, 0x0_93CD_3A2D),
]


def test_isqrt_article_vectors():
    for value, root in ARTICLE_VECTORS:
        assert isqrt_rounded(value, 64) == root, hex(value)


def test_isqrt_nearest_integer():
    for value in range(1 << 16):
        root = isqrt_rounded(value)
        assert max(2 * root - 1, 0) ** 2 <= 4 * value < (2 * root + 1) ** 2, value


def test_confidence_clamp():
    assert isqrt_rounded(65280) == 255
    assert isqrt_rounded(65281) == 256
    assert confidence(65280) == 255
    assert confidence(65281) == 255
    assert confidence(65535) == 255
    assert confidence(0) == 0
    assert confidence(2) == 1
    assert confidence(3) == 2


def test_rnd_ties_away_from_zero():
    assert rnd(1, 2) == 1
    assert rnd(-1, 2) == -1
    assert rnd(3, 2) == 2
    assert rnd(-3, 2) == -2
    assert rnd(5, 4) == 1
    assert rnd(-5, 4) == -1
    assert rnd(6, 4) == 2
    assert rnd(-6, 4) == -2
    assert rnd(7, 16) == 0
    assert rnd(8, 16) == 1
    assert rnd(-8, 16) == -1
    assert rnd(0, 4096) == 0


def test_rnd_against_fractions():
    generator = random.Random(7)
    for _ in range(20000):
        denominator = generator.choice([2, 16, 256, 2048, 4096, generator.randint(1, 5000)])
        numerator = generator.randint(-1 << 24, 1 << 24)
        exact = Fraction(numerator, denominator)
        half = Fraction(1, 2)
        expected = int(abs(exact) + half) * (1 if exact >= 0 else -1)
        assert rnd(numerator, denominator) == expected, (numerator, denominator)


def test_stored_variance_boundaries():
    expected = {
        0: 0x00, 15: 0x0F, 16: 0x10, 31: 0x1F, 32: 0x20, 33: 0x21, 34: 0x21,
        62: 0x2F, 63: 0x30, 64: 0x30, 100: 0x39, 63487: 0xCF, 63488: 0xCF,
        64511: 0xCF, 64512: 0xD0, 65535: 0xD0,
    }
    for value, stored in expected.items():
        assert encode_variance(value) == stored, value
    assert decode_variance(0xCF) == 63488
    assert decode_variance(0xD0) == 65535
    assert decode_variance(0xE7) == 65535
    assert decode_variance(0xFF) == 65535


def test_stored_variance_round_trip():
    for exponent in range(13):
        for mantissa in range(16):
            stored = (exponent << 4) | mantissa
            assert encode_variance(decode_variance(stored)) == stored
    assert encode_variance(decode_variance(0xD0)) == 0xD0


def test_stored_variance_error_bound():
    for value in range(1 << 16):
        decoded = decode_variance(encode_variance(value))
        if value < 32:
            assert decoded == value
        elif value <= 64511:
            step = 1 << (value.bit_length() - 5)
            assert abs(decoded - value) <= step // 2, value
        else:
            assert decoded == 65535


def test_estimate_ends_and_ties():
    assert estimate([9, 9, 9, 9, 9, 9, 9, 9], 1024) == (-64, 65535)
    assert estimate([5, 9, 20, 30, 40, 50, 60, 70], 1024) == (-64, 128)
    assert estimate([70, 60, 50, 40, 30, 20, 9, 5], 100) == (48, 13)
    assert estimate([50, 20, 30, 20, 50, 60, 70, 80], 1024) == (-44, 26)


def test_hand_computed_site():
    long_costs = [100, 60, 30, 20, 40, 80, 120, 160]
    short_costs = [90, 70, 30, 24, 36, 80, 110, 170]
    assert fuse(long_costs, short_costs, 32) == [95, 65, 30, 22, 38, 80, 115, 165]
    assert estimate(fuse(long_costs, short_costs, 32), 1024) == (-19, 43)

    config = Config(stripe_offset=0, stripe_width=96, frame_width=7680, frame_height=32,
                    noise_meas=1024, noise_proc=16)
    position = warp(config, 21, 9, 3, -2)
    assert (position.tx0, position.tx1, position.rx) == (5, 6, 1)
    assert (position.ty0, position.ty1, position.ry) == (1, 2, 12)
    assert (position.offset_x0, position.offset_x1) == (1, -15)
    assert (position.offset_y0, position.offset_y1) == (12, -4)

    records = (make_record(-16, 4, -2, 0x58), make_record(-32, -8, 0, 0x09),
               make_record(40, 0, 31, 0xD0), make_record(2047, -32, 31, 0xCF))
    assert interpolate(records, 1, 12, 1, -15, 12, -4) == (114, 49145)
    assert kalman(-19, 43, 114, 49145, 16) == (-19, 48)
    assert confidence(48) == 7

    prior = [[0] * 24 for _ in range(8)]
    prior[1][5], prior[1][6], prior[2][5], prior[2][6] = records
    lane_costs = join_lane_costs(long_costs, short_costs, 32)
    site = process_site(config, lane_costs, 21, 9, (-2, 3), prior)
    assert (site.disparity, site.variance, site.confidence) == (-19, 48, 7)


def test_gain_corners():
    assert kalman(10, 0, 0, 0, 0) == (0, 0)
    assert kalman(10, 0, 0, 5000, 0) == (10, 1)
    assert kalman(0, 65535, 0, 65535, 65535) == (0, 32768)


def test_hand_computed_tile():
    disparities = [10 + 5 * column for row in range(4) for column in range(4)]
    record = pack_tile(disparities, [100] * 16)
    assert record == 0x39014012
    assert split_record(record) == (18, 20, 0, 0x39)


def test_gradient_saturation():
    disparities = [-2048 if column < 2 else 2047 for row in range(4) for column in range(4)]
    assert split_record(pack_tile(disparities, [65535] * 16)) == (-1, 31, 0, 0xD0)
    disparities = [2047 if row < 2 else -2048 for row in range(4) for column in range(4)]
    assert split_record(pack_tile(disparities, [0] * 16))[2] == -32


def test_vector_store_clamp_and_nearest_column():
    config = Config(stripe_offset=-32, stripe_width=128, frame_width=64, frame_height=16)
    words = [chain_word(0, -40, 100, frame_start=True, row_start=True),
             chain_word(1, 30, -7), chain_word(2, 0, 0), chain_word(3, 5, 2047), chain_word(4, 1, 1)]
    rows, clamped = capture_vectors(config, words)
    assert clamped == 2
    assert rows[0][2:6] == [(-10, 100), (9, -7), (0, 0), (5, 2047)]
    assert rows[0][:2] == [None, None]

    cost = join_lane_costs([0, 10, 40, 90, 160, 250, 255, 255], [0, 10, 40, 90, 160, 250, 255, 255], 40)
    beats = [cost | (cost << 136)] * (128 * 16 // 2)
    prior = [[make_record(0, 0, 0, 0x40)] * 32 for _ in range(4)]
    results, writebacks = process_frame(config, beats, rows, prior)
    assert len(results) == 1024
    assert len(writebacks) == 4 * 8
    assert results[0][1] and not results[1][1]
    assert [result[2] for result in results].count(True) == 4


def test_warp_clamps():
    config = Config(stripe_offset=-32, stripe_width=128, frame_width=64, frame_height=32)
    west = warp(config, 0, 0, -2000, -10)
    assert (west.tx0, west.tx1, west.rx, west.offset_x0, west.offset_x1) == (8, 9, 0, 0, -16)
    assert (west.ty0, west.ty1, west.ry, west.offset_y0, west.offset_y1) == (0, 1, 0, 0, -16)
    east = warp(config, 127, 31, 2000, 9)
    assert (east.tx0, east.tx1, east.rx, east.offset_x0, east.offset_x1) == (23, 23, 0, 0, 0)
    assert (east.ty0, east.ty1, east.ry, east.offset_y0, east.offset_y1) == (7, 7, 0, 0, 0)


def test_prefetch_flags():
    prior = [[row * 100 + column for column in range(12)] for row in range(2)]
    beats = prefetch_beats(prior)
    assert len(beats) == 12
    assert beats[0] == (0 | (1 << 32), True, False)
    assert [beat[2] for beat in beats] == [False] * 5 + [True] + [False] * 5 + [True]


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by model/generate_cases.py"), path
    return [int(line, 16) for line in lines[1:]]


def split_stream(words, bits):
    return [(word & ((1 << bits) - 1), bool((word >> bits) & 1), bool((word >> (bits + 1)) & 1))
            for word in words]


def check_case(name):
    folder = CASES / name
    meta = read_hex(folder / "meta.hex")
    costs = split_stream(read_hex(folder / "costs.hex"), 272)
    prefetch = split_stream(read_hex(folder / "prefetch.hex"), 64)
    chain = read_hex(folder / "chain.hex")
    results = split_stream(read_hex(folder / "results.hex"), 40)
    writeback = split_stream(read_hex(folder / "writeback.hex"), 64)

    assert len(meta) == 16
    assert meta[:5] == [len(costs), len(prefetch), len(chain), len(results), len(writeback)]
    frames = meta[5]
    config = Config(to_signed(meta[6], 16), *meta[7:12])
    width, height = config.stripe_width, config.frame_height
    assert meta[12] == width * height // 2 and len(costs) == frames * meta[12]
    assert len(writeback) == frames * meta[13]
    assert meta[15] == height // 16

    # a zero row length in meta.hex gives each frame its own registers and row length
    frame_configs = [config] * frames
    row_words = [meta[14]] * frames
    if meta[14] == 0:
        lines = read_hex(folder / "frames.hex")
        assert len(lines) == frames
        frame_configs = [Config(to_signed(line, 16), *[(line >> (16 * address)) & 0xFFFF
                                                       for address in range(1, 6)]) for line in lines]
        row_words = [line >> 96 for line in lines]
        assert frame_configs[0] == config
        assert all(other.stripe_width == width and other.frame_height == height for other in frame_configs)
    assert len(chain) == meta[15] * sum(row_words)
    first = 0
    for frame, words in enumerate(row_words):
        for block_row in range(meta[15]):
            flags = [bool(word >> 31) for word in chain[first:first + words]]
            assert flags == [True] + [False] * (words - 1), (name, frame, block_row)
            assert bool((chain[first] >> 30) & 1) == (block_row == 0), (name, frame, block_row)
            first += words

    flags = cost_flags(config)
    rows, _ = capture_vectors(config, chain, frame_configs if meta[14] == 0 else ())
    prefetch_frame = width * height // 32
    expected_results = []
    expected_writeback = []
    for frame in range(frames):
        beats = costs[frame * meta[12]:(frame + 1) * meta[12]]
        assert [(user, last) for _, user, last in beats] == flags
        records = []
        for data, user, last in prefetch[frame * prefetch_frame:(frame + 1) * prefetch_frame]:
            records += [data & 0xFFFFFFFF, data >> 32]
        prior = [records[row * width // 4:(row + 1) * width // 4] for row in range(height // 4)]
        assert prefetch_beats(prior) == prefetch[frame * prefetch_frame:(frame + 1) * prefetch_frame]
        frame_results, frame_writeback = process_frame(
            frame_configs[frame], [data for data, _, _ in beats],
            rows[frame * meta[15]:(frame + 1) * meta[15]], prior)
        expected_results += frame_results
        expected_writeback += frame_writeback
    assert results == expected_results, name
    assert writeback == expected_writeback, name


def test_case_files_small():
    for name in CASE_NAMES[1:]:
        check_case(name)


def test_case_files_workload():
    check_case("workload")


def test_case_files_frame_configurations():
    for name in ["config_chain_first", "config_prefetch_first", "config_power_up"]:
        check_case(name)


def test_vector_store_takes_each_frame_geometry():
    first = Config(160, 96, 320, 16)
    second = Config(-32, 96, 32, 16)
    words = [chain_word(column, 0, column, frame_start=column == 0, row_start=column == 0)
             for column in range(20)]
    words += [chain_word(column, 0, 100 + column, frame_start=column == 0, row_start=column == 0)
              for column in range(2)]
    rows, _ = capture_vectors(first, words, [first, second])
    assert rows[0][:6] == [(0, column) for column in range(10, 16)]
    assert rows[1][2:4] == [(0, 100), (0, 101)]


def test_reset_cases_differ_only_in_noise():
    for file in ["costs.hex", "prefetch.hex", "chain.hex"]:
        assert (CASES / "reset" / file).read_text() == (CASES / "reset_noise" / file).read_text()
    reset = read_hex(CASES / "reset" / "meta.hex")
    noise = read_hex(CASES / "reset_noise" / "meta.hex")
    assert reset[:10] == noise[:10] and reset[12:] == noise[12:]
    assert reset[10] != noise[10] and reset[11] != noise[11]
    assert (CASES / "reset" / "results.hex").read_text() != (CASES / "reset_noise" / "results.hex").read_text()


def test_pair_chain_is_shared():
    assert (CASES / "pair_west" / "chain.hex").read_text() == (CASES / "pair_east" / "chain.hex").read_text()
    assert read_hex(CASES / "pair_west" / "meta.hex")[14] == 4


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
