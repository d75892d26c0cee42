from dataclasses import dataclass

LANES = 2
CANDIDATES = 8
LANE_BITS = 136
RESULT_LANE_BITS = 20
BANK_VECTORS = 124
OVERLAP_TILES = 8
VERTICAL_MIN = -10
VERTICAL_MAX = 9


# rounding and saturation

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def rnd(numerator, denominator):
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return -magnitude if numerator < 0 else magnitude


# stored variance

def encode_variance(value):
    if not 0 <= value <= 0xFFFF:
        raise ValueError(f"variance {value} outside 16 bits")
    if value < 32:
        return value
    exponent = value.bit_length() - 4
    shift = exponent - 1
    mantissa = ((value + (1 << (shift - 1))) >> shift) - 16
    if mantissa == 16:
        exponent += 1
        mantissa = 0
    if exponent > 12:
        return 13 << 4
    return (exponent << 4) | mantissa


def decode_variance(stored):
    exponent = (stored >> 4) & 15
    mantissa = stored & 15
    if exponent == 0:
        return mantissa
    if exponent <= 12:
        return (16 + mantissa) << (exponent - 1)
    return 0xFFFF


# square root

def isqrt_rounded(value, width=16):
    if width % 2 or not 0 <= value < (1 << width):
        raise ValueError(f"isqrt input {value} does not fit {width} bits")
    remainder = 0
    root = 0
    for step in range(width // 2 + 1):
        shift = width - 2 - 2 * step
        pair = (value >> shift) & 3 if shift >= 0 else 0
        remainder = (remainder << 2) | pair
        trial = remainder - (4 * root + 1)
        if trial >= 0:
            remainder = trial
            root = 2 * root + 1
        else:
            root = 2 * root
    return (root >> 1) + (root & 1)


def confidence(variance):
    return min(255, isqrt_rounded(variance))


# lane costs

def split_lane_costs(lane_costs):
    long_costs = [(lane_costs >> (8 * k)) & 0xFF for k in range(CANDIDATES)]
    short_costs = [(lane_costs >> (64 + 8 * k)) & 0xFF for k in range(CANDIDATES)]
    weight = (lane_costs >> 128) & 0x3F
    return long_costs, short_costs, weight


def join_lane_costs(long_costs, short_costs, weight):
    word = weight << 128
    for k in range(CANDIDATES):
        word |= long_costs[k] << (8 * k)
        word |= short_costs[k] << (64 + 8 * k)
    return word


def fuse(long_costs, short_costs, weight):
    return [(weight * long_cost + (64 - weight) * short_cost + 32) // 64
            for long_cost, short_cost in zip(long_costs, short_costs)]


# estimate

def minimum_index(fused):
    best = 0
    for k in range(1, CANDIDATES):
        if fused[k] < fused[best]:
            best = k
    return best


def estimate(fused, noise_meas):
    best = minimum_index(fused)
    centre = fused[best]
    minus = fused[best - 1] if best > 0 else fused[1]
    plus = fused[best + 1] if best < CANDIDATES - 1 else fused[CANDIDATES - 2]
    curvature = minus - 2 * centre + plus
    slope = minus - plus

    if curvature == 0:
        offset = 0
        variance = 0xFFFF
    else:
        magnitude = (16 * abs(slope) + curvature) // (2 * curvature)
        offset = -magnitude if slope < 0 else magnitude
        variance = (2 * noise_meas + curvature) // (2 * curvature)

    return 16 * (best - 4) + offset, variance


# configuration and geometry

@dataclass(frozen=True)
class Config:
    stripe_offset: int = -32
    stripe_width: int = 1984
    frame_width: int = 7680
    frame_height: int = 4320
    noise_meas: int = 0x0400
    noise_proc: int = 0x0010

    def check(self):
        if self.stripe_offset % 16 or self.stripe_width % 16 or self.frame_width % 16:
            raise ValueError("offsets and widths must be multiples of 16")
        if not 96 <= self.stripe_width <= 1984:
            raise ValueError("stripe width outside 96 to 1984")
        if self.frame_height % 16 or not 16 <= self.frame_height <= 4320:
            raise ValueError("frame height must be a multiple of 16 from 16 to 4320")
        if not -0x8000 <= self.stripe_offset < 0x8000:
            raise ValueError("stripe offset outside 16 bits")
        first, last = block_column_range(self)
        if first > last:
            raise ValueError("stripe lies outside the frame")

    def register_values(self):
        return [to_unsigned(self.stripe_offset, 16), self.stripe_width, self.frame_width,
                self.frame_height, self.noise_meas, self.noise_proc]


def tile_column_range(config):
    first = max(0, -config.stripe_offset // 4)
    last = min(config.stripe_width // 4 - 1,
               (config.frame_width - config.stripe_offset) // 4 - 1)
    return first, last


def block_column_range(config):
    first = max(0, config.stripe_offset // 16)
    last = min(config.frame_width // 16 - 1,
               (config.stripe_offset + config.stripe_width) // 16 - 1)
    return first, last


def owned_tile_columns(config):
    return range(OVERLAP_TILES, config.stripe_width // 4 - OVERLAP_TILES)


def nearest_block_column(config, local_block_column):
    first, last = block_column_range(config)
    return clamp(local_block_column + config.stripe_offset // 16, first, last)


# warp

@dataclass(frozen=True)
class WarpPosition:
    tx0: int
    tx1: int
    rx: int
    ty0: int
    ty1: int
    ry: int
    offset_x0: int
    offset_x1: int
    offset_y0: int
    offset_y1: int


def warp(config, column, row, horizontal, vertical):
    first, last = tile_column_range(config)
    tile_rows = config.frame_height // 4

    px = clamp(4 * column + horizontal, 6 + 16 * first, 6 + 16 * last)
    py = clamp(4 * row + vertical, 6, 6 + 16 * (tile_rows - 1))

    tx0, rx = divmod(px - 6, 16)
    tx1 = min(tx0 + 1, last)
    ty0, ry = divmod(py - 6, 16)
    ty1 = min(ty0 + 1, tile_rows - 1)

    return WarpPosition(tx0, tx1, rx, ty0, ty1, ry,
                        px - (16 * tx0 + 6), px - (16 * tx1 + 6),
                        py - (16 * ty0 + 6), py - (16 * ty1 + 6))


# tile record

def make_record(disparity, gradient_x, gradient_y, stored_variance):
    return (to_unsigned(disparity, 12) | (to_unsigned(gradient_x, 6) << 12)
            | (to_unsigned(gradient_y, 6) << 18) | ((stored_variance & 0xFF) << 24))


def split_record(record):
    return (to_signed(record, 12), to_signed(record >> 12, 6),
            to_signed(record >> 18, 6), (record >> 24) & 0xFF)


# interpolation

def plane(record, offset_x, offset_y):
    disparity, gradient_x, gradient_y, _ = split_record(record)
    return saturate(disparity + rnd(gradient_x * offset_x + gradient_y * offset_y, 16), 12)


def interpolate(records, rx, ry, offset_x0, offset_x1, offset_y0, offset_y1):
    p00, p10, p01, p11 = records
    planes = [plane(p00, offset_x0, offset_y0), plane(p10, offset_x1, offset_y0),
              plane(p01, offset_x0, offset_y1), plane(p11, offset_x1, offset_y1)]
    variances = [decode_variance(record >> 24) for record in records]
    weights = [(16 - rx) * (16 - ry), rx * (16 - ry), (16 - rx) * ry, rx * ry]

    disparity = saturate(rnd(sum(w * q for w, q in zip(weights, planes)), 256), 12)
    variance = min(0xFFFF, rnd(sum(w * v for w, v in zip(weights, variances)), 256))
    return disparity, variance


def prior_at(prior, position):
    records = (prior[position.ty0][position.tx0], prior[position.ty0][position.tx1],
               prior[position.ty1][position.tx0], prior[position.ty1][position.tx1])
    return interpolate(records, position.rx, position.ry, position.offset_x0,
                       position.offset_x1, position.offset_y0, position.offset_y1)


# kalman update

def gain(predicted, meas_variance):
    if meas_variance == 0:
        return 0 if predicted == 0 else 4095
    return (4096 * predicted) // (predicted + meas_variance)


def kalman(meas_disparity, meas_variance, prior_disparity, prior_variance, noise_proc):
    predicted = min(0xFFFF, prior_variance + noise_proc)
    k = gain(predicted, meas_variance)
    disparity = saturate(prior_disparity + rnd(k * (meas_disparity - prior_disparity), 4096), 12)
    variance = rnd((4096 - k) * predicted, 4096)
    return disparity, variance


# tile packer

def pack_tile(disparities, variances):
    """Sites in row order: index 4 * row + column."""
    sum_x = 0
    sum_y = 0
    for index, disparity in enumerate(disparities):
        row, column = divmod(index, 4)
        sum_x += (2 * column - 3) * disparity
        sum_y += (2 * row - 3) * disparity

    centre = rnd(sum(disparities), 16)
    gradient_x = saturate(rnd(205 * sum_x, 2048), 6)
    gradient_y = saturate(rnd(205 * sum_y, 2048), 6)
    stored = encode_variance(rnd(sum(variances), 16))
    return make_record(centre, gradient_x, gradient_y, stored)


# vector store

def chain_word(column, vertical, horizontal, frame_start=False, row_start=False):
    return ((column & 0x1FF) | (to_unsigned(vertical, 9) << 9) | (to_unsigned(horizontal, 12) << 18)
            | (int(frame_start) << 30) | (int(row_start) << 31))


def split_chain_word(word):
    return ((word & 0x1FF), to_signed(word >> 9, 9), to_signed(word >> 18, 12),
            bool((word >> 30) & 1), bool((word >> 31) & 1))


class VectorStore:
    """Block rows take the two banks in turn; a column that receives no word keeps the
    bank's older vector (None before any capture)."""

    def __init__(self):
        self.banks = [[None] * BANK_VECTORS for _ in range(2)]
        self.next_bank = 0
        self.open_bank = None
        self.synced = False
        self.clamped = 0
        self.rows = []

    def receive(self, config, word):
        column, vertical, horizontal, frame_start, row_start = split_chain_word(word)
        if not self.synced:
            if not frame_start:
                return
            self.synced = True

        if row_start:
            self.close()
            self.open_bank = self.next_bank
            self.next_bank ^= 1

        first, last = block_column_range(config)
        if self.open_bank is None or not first <= column <= last:
            return
        if not VERTICAL_MIN <= vertical <= VERTICAL_MAX:
            self.clamped += 1
        vertical = clamp(vertical, VERTICAL_MIN, VERTICAL_MAX)
        self.banks[self.open_bank][column - config.stripe_offset // 16] = (vertical, horizontal)

    def close(self):
        if self.open_bank is not None:
            self.rows.append(list(self.banks[self.open_bank]))
            self.open_bank = None


def capture_vectors(config, words, frame_configs=()):
    """frame_configs, when given, holds each frame's configuration in turn, which the
    store takes at the frame's frame-start word in place of config."""
    store = VectorStore()
    frame = 0
    for word in words:
        if frame_configs and split_chain_word(word)[3]:
            config = frame_configs[frame]
            frame += 1
        store.receive(config, word)
    store.close()
    return store.rows, store.clamped


# one site

@dataclass(frozen=True)
class SiteResult:
    meas_disparity: int
    meas_variance: int
    prior_disparity: int
    prior_variance: int
    disparity: int
    variance: int
    confidence: int


def process_site(config, lane_costs, column, row, vector, prior):
    fused = fuse(*split_lane_costs(lane_costs))
    meas_disparity, meas_variance = estimate(fused, config.noise_meas)
    vertical, horizontal = vector
    prior_disparity, prior_variance = prior_at(prior, warp(config, column, row, horizontal, vertical))
    disparity, variance = kalman(meas_disparity, meas_variance, prior_disparity, prior_variance,
                                 config.noise_proc)
    return SiteResult(meas_disparity, meas_variance, prior_disparity, prior_variance,
                      disparity, variance, confidence(variance))


# frame

def site_of_beat(tile_column, beat, lane, tile_row):
    return 4 * tile_column + beat % 4, 4 * tile_row + 2 * (beat // 4) + lane


def result_word(lanes):
    word = 0
    for lane, site in enumerate(lanes):
        word |= (to_unsigned(site.disparity, 12) | (site.confidence << 12)) << (RESULT_LANE_BITS * lane)
    return word


def process_frame(config, cost_beats, vector_rows, prior):
    """cost_beats: tdata of each beat; vector_rows: (vertical, horizontal) per local block
    column for each block row; prior: records [tile row][local tile column].
    Returns result and writeback beats as (tdata, tuser, tlast)."""
    config.check()
    tile_columns = config.stripe_width // 4
    tile_rows = config.frame_height // 4
    owned = owned_tile_columns(config)
    if len(cost_beats) != config.stripe_width * config.frame_height // LANES:
        raise ValueError("cost beats do not fill the frame")
    if len(vector_rows) != config.frame_height // 16:
        raise ValueError("vector rows do not fill the frame")

    vector_of_column = [nearest_block_column(config, block) - config.stripe_offset // 16
                        for block in range(tile_columns // 4)]
    results = []
    writebacks = []
    index = 0

    for tile_row in range(tile_rows):
        records = []
        for tile_column in range(tile_columns):
            disparities = [0] * 16
            variances = [0] * 16
            for beat in range(8):
                data = cost_beats[index]
                lanes = []
                for lane in range(LANES):
                    column, row = site_of_beat(tile_column, beat, lane, tile_row)
                    vector = vector_rows[row // 16][vector_of_column[column // 16]]
                    if vector is None:
                        raise ValueError(f"no vector for block row {row // 16}")
                    lane_costs = (data >> (LANE_BITS * lane)) & ((1 << LANE_BITS) - 1)
                    site = process_site(config, lane_costs, column, row, vector, prior)
                    site_index = 4 * (row % 4) + column % 4
                    disparities[site_index] = site.disparity
                    variances[site_index] = site.variance
                    lanes.append(site)
                last = tile_column == tile_columns - 1 and beat == 7
                results.append((result_word(lanes), index == 0, last))
                index += 1
            if tile_column in owned:
                records.append(pack_tile(disparities, variances))

        for pair in range(len(records) // 2):
            word = records[2 * pair] | (records[2 * pair + 1] << 32)
            writebacks.append((word, not writebacks, pair == len(records) // 2 - 1))

    return results, writebacks


def prefetch_beats(prior):
    beats = []
    for tile_row, records in enumerate(prior):
        for pair in range(len(records) // 2):
            word = records[2 * pair] | (records[2 * pair + 1] << 32)
            beats.append((word, tile_row == 0 and pair == 0, pair == len(records) // 2 - 1))
    return beats


def cost_flags(config):
    tile_columns = config.stripe_width // 4
    flags = []
    for tile_row in range(config.frame_height // 4):
        for tile_column in range(tile_columns):
            for beat in range(8):
                flags.append((not flags, tile_column == tile_columns - 1 and beat == 7))
    return flags
