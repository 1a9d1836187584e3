# =============================================================================
# tfo_model.py        Bit-exact port-level model of Hornworm-TFO
# =============================================================================
from collections import namedtuple

import numpy as np


# =============================================================================
# Sizes and constants
# =============================================================================

PARTITIONS = 4
LANES = 2
STREAMS = 16
SYMBOLS = 14
MAX_USERS = 64
UES = 256
NC = 1600

KIND_CONFIG = 0
KIND_PASS1 = 1
KIND_PASS2 = 2
KIND_RESERVED = 3

# atan(2^-i) in 20-bit binary angle
CORDIC_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                 652, 326, 163, 81, 41, 20, 10, 5)

# round(2^15 / 1.6467602581)
ROTATOR_GAIN = 19898

# round(2^24 / D), D = 1..13 (index 0 unused)
FILTER_RECIPROCAL = (0, 16777216, 8388608, 5592405, 4194304, 3355443,
                     2796203, 2396745, 2097152, 1864135, 1677722, 1525201,
                     1398101, 1290555)

# The innovation is already a 24-bit angle, so its product with the reciprocal
# is shifted by 24 + w. A shift of 16 + w would make the loop gain 2^(8 - w),
# which diverges for every w, instead of the weight's 2^-w.
FILTER_SHIFT = 24

REPORT_MASK_BEAT0 = (1 << 64) - 1
REPORT_MASK_BEAT1 = REPORT_MASK_BEAT0 & ~(((1 << 21) - 1) << 32)


# =============================================================================
# Integer helpers
# =============================================================================

def rnd(x, shift):
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def wrap(x, bits):
    half = 1 << (bits - 1)
    return ((x + half) & ((1 << bits) - 1)) - half


def sat16(x):
    return np.clip(x, -32768, 32767) if isinstance(x, np.ndarray) else max(-32768, min(32767, x))


def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


# =============================================================================
# DMRS Gold sequence and seek
# =============================================================================

X1_TAPS = (1 << 0) | (1 << 3)
X2_TAPS = (1 << 0) | (1 << 1) | (1 << 2) | (1 << 3)


def gold_c_init(slot, symbol, n_id, n_scid):
    return ((1 << 17) * (14 * slot + symbol + 1) * (2 * n_id + 1) + 2 * n_id + n_scid) % (1 << 31)


def lfsr_step(state, taps):
    feedback = bin(state & taps).count("1") & 1
    return (state >> 1) | (feedback << 30)


def _transition(taps):
    return [lfsr_step(1 << j, taps) for j in range(31)]


def _apply(columns, state):
    result = 0
    j = 0
    while state:
        if state & 1:
            result ^= columns[j]
        state >>= 1
        j += 1
    return result


def _power(columns, steps):
    result = [1 << j for j in range(31)]
    square = list(columns)
    while steps:
        if steps & 1:
            result = [_apply(square, column) for column in result]
        square = [_apply(square, column) for column in square]
        steps >>= 1
    return result


def gold_seek(c_init, steps):
    """LFSR states (x1, x2) after `steps` shifts; bit i holds x(steps + i)."""
    x1 = _apply(_power(_transition(X1_TAPS), steps), 1)
    x2 = _apply(_power(_transition(X2_TAPS), steps), c_init)
    return x1, x2


def gold_bits(c_init, start, count):
    """c(start) .. c(start + count - 1) as a uint8 array."""
    x1, x2 = gold_seek(c_init, NC + start)
    bits = np.empty(count, dtype=np.uint8)
    for n in range(count):
        bits[n] = (x1 ^ x2) & 1
        x1 = lfsr_step(x1, X1_TAPS)
        x2 = lfsr_step(x2, X2_TAPS)
    return bits


def dmrs_bits(header, symbol):
    """Gold bits of one DMRS symbol, indexed by carrier subcarrier k.

    An even subcarrier k uses c0 = bits[k] and c1 = bits[k + 1].
    """
    c_init = gold_c_init(header.slot, symbol, header.n_id, header.n_scid)
    return gold_bits(c_init, 12 * header.n_start, 12 * header.nprb)


# =============================================================================
# Despreading, lag and PRB sums, inter-symbol terms
# =============================================================================

def despread(y, c0, c1):
    """y * (a - jb) with a = 1 - 2 c0, b = 1 - 2 c1; y and the result are (I, Q)."""
    y_i, y_q = y
    a = 1 - 2 * c0
    b = 1 - 2 * c1
    return a * y_i + b * y_q, a * y_q - b * y_i


def user_shifts(prb_count):
    """(s_L, s_X) for a user of prb_count PRBs."""
    c = (prb_count - 1).bit_length()
    return 6 + c, c


def lag_terms(z_i, z_q, shift):
    """Rounded lag-one products of consecutive DMRS REs along axis 0."""
    p_i = z_i[1:] * z_i[:-1] + z_q[1:] * z_q[:-1]
    p_q = z_q[1:] * z_i[:-1] - z_i[1:] * z_q[:-1]
    return rnd(p_i, shift), rnd(p_q, shift)


def prb_sums(z_i, z_q):
    """rnd(sum of the 6 DMRS REs of each PRB, 4); axis 0 holds 6 REs per PRB."""
    shape = (-1, 6) + z_i.shape[1:]
    return rnd(z_i.reshape(shape).sum(axis=1), 4), rnd(z_q.reshape(shape).sum(axis=1), 4)


def inter_symbol_terms(s1_i, s1_q, s0_i, s0_q, shift):
    x_i = s1_i * s0_i + s1_q * s0_q
    x_q = s1_q * s0_i - s1_i * s0_q
    return rnd(x_i, shift), rnd(x_q, shift)


# =============================================================================
# Vectoring CORDIC
# =============================================================================

def vec_angle(i_in, q_in):
    """Angle of (I, Q), 36-bit signed inputs; returns (theta20, theta16)."""
    i_in = int(i_in)
    q_in = int(q_in)
    # The iterations would turn a zero vector to the sum of the angles.
    if i_in == 0 and q_in == 0:
        return 0, 0

    magnitude = max(abs(i_in), abs(q_in))
    shift = max(0, magnitude.bit_length() - 22)
    i_scaled = i_in >> shift
    q_scaled = q_in >> shift

    x = abs(i_scaled)
    y = q_scaled
    z = 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle

    # quadrant fix-up
    if i_scaled < 0:
        theta20 = ((1 << 19) - z) % (1 << 20)
    else:
        theta20 = z % (1 << 20)
    theta16 = ((theta20 + 8) >> 4) % (1 << 16)
    return theta20, theta16


# =============================================================================
# Rotation CORDIC
# =============================================================================

def rotate(y_i, y_q, phi16):
    """y * exp(j 2 pi phi16 / 2^16) with pre-rotation, gain and saturation."""
    scalar = not isinstance(y_i, np.ndarray)
    x = np.asarray(y_i, dtype=np.int64)
    y = np.asarray(y_q, dtype=np.int64)
    phi = np.asarray(phi16, dtype=np.int64) & 0xFFFF
    x, y, phi = np.broadcast_arrays(x, y, phi)

    # quadrant pre-rotation
    flip = ((phi >> 15) & 1) != ((phi >> 14) & 1)
    x = np.where(flip, -x, x)
    y = np.where(flip, -y, y)
    phi = np.where(flip, (phi + (1 << 15)) & 0xFFFF, phi)
    z = wrap(phi, 16) * 16

    x = x * 4
    y = y * 4
    for i, angle in enumerate(CORDIC_ANGLES):
        up = z >= 0
        x_shift = x >> i
        y_shift = y >> i
        x = np.where(up, x - y_shift, x + y_shift)
        y = np.where(up, y + x_shift, y - x_shift)
        z = np.where(up, z - angle, z + angle)

    o_i = sat16(rnd(x * ROTATOR_GAIN, 17))
    o_q = sat16(rnd(y * ROTATOR_GAIN, 17))
    if scalar:
        return int(o_i), int(o_q)
    return o_i, o_q


# =============================================================================
# CFO filter and phase parameters
# =============================================================================

def filter_update(valid, f, theta_x16, d, weight, silent=False, restart=False):
    """One update of a UE's CFO history.

    valid, f: hist_valid and the stored 24-bit F before the slot.
    restart: the entry's restart bit, already gated by the slot's reuse flag.
    Returns (valid, f, loaded) after the update; f is the stored word, which
    a silent slot leaves as it was.
    """
    theta = wrap(theta_x16, 16)
    reciprocal = FILTER_RECIPROCAL[d]
    if restart:
        valid = False
    if silent:
        return valid, f, False
    if not valid:
        return True, wrap(rnd(theta * reciprocal, 16), 24), True
    error = wrap(theta * 256 - d * f, 24)
    return True, wrap(f + rnd(error * reciprocal, FILTER_SHIFT + weight), 24), False


def phase_parameters(theta_l20, silent, valid, f):
    """(T20, C20) as signed 20-bit values."""
    slope = 0 if silent else wrap(theta_l20, 20) >> 1
    step = wrap(rnd(f, 4), 20) if valid else 0
    return slope, step


def phase16(slope, step, symbol_offset, subcarrier_offset):
    p20 = (-step * symbol_offset - slope * subcarrier_offset) % (1 << 20)
    return ((p20 + 8) >> 4) % (1 << 16)


# =============================================================================
# Configuration packet
# =============================================================================

Header = namedtuple("Header", "carrier reuse air_load weight slot n_id n_scid l0 l1 "
                              "n_start nprb user_count mag_floor air_slot")
Entry = namedtuple("Entry", "ue first_prb prb_count restart")

HEADER_FIELDS = (
    ("carrier", 0, 2), ("reuse", 2, 1), ("air_load", 3, 1), ("weight", 4, 3),
    ("slot", 8, 8), ("n_id", 16, 16), ("n_scid", 32, 1), ("l0", 36, 4),
    ("l1", 40, 4), ("n_start", 48, 12), ("nprb", 64, 10), ("user_count", 80, 7),
    ("mag_floor", 96, 32), ("air_slot", 128, 16),
)
ENTRY_FIELDS = (("ue", 0, 8), ("first_prb", 8, 10), ("prb_count", 18, 10), ("restart", 28, 1))


def decode_header(data):
    return Header(**{name: field(data, lsb, width) for name, lsb, width in HEADER_FIELDS})


def encode_header(header):
    word = 0
    for name, lsb, width in HEADER_FIELDS:
        word |= (getattr(header, name) & ((1 << width) - 1)) << lsb
    return word


def decode_entry(word):
    return Entry(**{name: field(word, lsb, width) for name, lsb, width in ENTRY_FIELDS})


def encode_entry(entry):
    word = 0
    for name, lsb, width in ENTRY_FIELDS:
        word |= (getattr(entry, name) & ((1 << width) - 1)) << lsb
    return word


def header_ok(header):
    if not 1 <= header.nprb <= 512:
        return False
    if not header.l0 < header.l1 <= 13:
        return False
    if header.user_count > MAX_USERS:
        return False
    return not (header.reuse and header.user_count != 0)


def entry_ok(entry, previous, nprb):
    if entry.prb_count < 1 or entry.first_prb + entry.prb_count > nprb:
        return False
    return previous is None or entry.first_prb >= previous.first_prb + previous.prb_count


# =============================================================================
# Pass 1: partition accumulators and tags
# =============================================================================

def beats_to_res(datas):
    """256-bit beats to an int64 array [beat, RE slot, I/Q]."""
    raw = b"".join(d.to_bytes(32, "little") for d in datas)
    return np.frombuffer(raw, dtype="<i2").reshape(-1, 8, 2).astype(np.int64)


def res_to_beats(res):
    raw = np.ascontiguousarray(res, dtype="<i2").tobytes()
    return [int.from_bytes(raw[n:n + 32], "little") for n in range(0, len(raw), 32)]


def user_inside(user, nprb):
    """The user lies wholly inside a carrier of nprb PRBs."""
    return user.first_prb + user.prb_count <= nprb


def user_closed(user, symbol, carrier_size, processed):
    """The user's closing beat of this pass-1 symbol was processed."""
    end = 12 * (user.first_prb + user.prb_count)
    if end > carrier_size:
        return False
    return symbol * 2 * carrier_size + 2 * (end - 1) + 1 < processed


def pass1_partition(header, users, beats):
    """Accumulator words and partition tags of one pass 1.

    beats: (data, sop, eop) of the processed pass-1 beats, in order.
    Returns (words, tags). words[p][u][s] = (lagI, lagQ, xI, xQ), signed
    32-bit, for partition p, user u and local stream s; tags[b] holds the re_*
    values of beat b (fields that the partition ignores are 0).
    """
    carrier_size = 12 * header.nprb
    processed = len(beats)
    res = np.zeros((4 * carrier_size, 8, 2), dtype=np.int64)
    if processed:
        res[:processed] = beats_to_res([beat[0] for beat in beats])
    res = res.reshape(2, carrier_size, 2, 8, 2)
    bits = [dmrs_bits(header, header.l0), dmrs_bits(header, header.l1)]

    sums = np.zeros((len(users), 4, 2, 8), dtype=np.int64)
    for u, user in enumerate(users):
        start = 12 * user.first_prb
        end = 12 * (user.first_prb + user.prb_count)
        if end > carrier_size:
            continue
        shift_lag, shift_x = user_shifts(user.prb_count)
        prb_store = None
        for symbol in range(2):
            ks = np.arange(start, end, 2)
            c0 = bits[symbol][ks].astype(np.int64)[:, None, None]
            c1 = bits[symbol][ks + 1].astype(np.int64)[:, None, None]
            y = res[symbol, ks]
            z_i, z_q = despread((y[..., 0], y[..., 1]), c0, c1)
            prb_i, prb_q = prb_sums(z_i, z_q)
            if symbol == 0:
                prb_store = (prb_i, prb_q)
            if not user_closed(user, symbol, carrier_size, processed):
                continue
            lag_i, lag_q = lag_terms(z_i, z_q, shift_lag)
            sums[u, 0] += lag_i.sum(axis=0)
            sums[u, 1] += lag_q.sum(axis=0)
            if symbol == 1:
                x_i, x_q = inter_symbol_terms(prb_i, prb_q, prb_store[0], prb_store[1], shift_x)
                sums[u, 2] += x_i.sum(axis=0)
                sums[u, 3] += x_q.sum(axis=0)

    words = [[[None] * 4 for _ in users] for _ in range(PARTITIONS)]
    for u in range(len(users)):
        for half in range(2):
            for slot in range(8):
                partition, lane = divmod(slot, 2)
                stream = 2 * half + lane
                words[partition][u][stream] = tuple(wrap(int(sums[u, n, half, slot]), 32) for n in range(4))

    tags = [pass1_tag(header, users, bits, beat_index, beats[beat_index]) for beat_index in range(processed)]
    return words, tags


def user_at(users, subcarrier):
    for u, user in enumerate(users):
        if 12 * user.first_prb <= subcarrier < 12 * (user.first_prb + user.prb_count):
            return u
    return None


def _user_tag(users, subcarrier, carrier_size):
    u = user_at(users, subcarrier)
    if u is None:
        return {"re_user_valid": 0, "re_user": 0, "re_user_first": 0, "re_user_last": 0,
                "re_shift_lag": 0, "re_shift_x": 0}, None
    user = users[u]
    shift_lag, shift_x = user_shifts(user.prb_count)
    return {"re_user_valid": 1, "re_user": u,
            "re_user_first": int(subcarrier == 12 * user.first_prb),
            "re_user_last": int(subcarrier == min(12 * (user.first_prb + user.prb_count), carrier_size) - 1),
            "re_shift_lag": shift_lag, "re_shift_x": shift_x}, u


def pass1_tag(header, users, bits, index, beat):
    carrier_size = 12 * header.nprb
    symbol, rest = divmod(index, 2 * carrier_size)
    subcarrier, half = divmod(rest, 2)
    tag, _ = _user_tag(users, subcarrier, carrier_size)
    even = subcarrier % 2 == 0
    dmrs = (int(bits[symbol][subcarrier + 1]) << 1 | int(bits[symbol][subcarrier])) if even else 0
    tag.update({"re_pass2": 0, "re_sop": int(index == 0), "re_eop": beat[2], "re_half": half,
                "re_sym": symbol, "re_prb": subcarrier // 12, "re_prb_last": int(subcarrier % 12 == 11),
                "re_dmrs": dmrs, "re_even": int(even), "re_phase": 0})
    return tag


def combine(words, u):
    """(LI, LQ, XI, XQ) of user u, summed over 4 partitions and 4 streams."""
    totals = [0, 0, 0, 0]
    for partition in range(PARTITIONS):
        for stream in range(4):
            for n in range(4):
                totals[n] += words[partition][u][stream][n]
    return tuple(totals)


def accumulator_word(lag_i, lag_q, x_i, x_q):
    """128-bit accumulator SRAM word; low half is readout beat 0."""
    word = 0
    for n, value in enumerate((lag_i, lag_q, x_i, x_q)):
        word |= (value & 0xFFFFFFFF) << (32 * n)
    return word


# =============================================================================
# Pass 2: phases and tags
# =============================================================================

def phase_table(header, users, params):
    """phi16 for every (symbol, carrier subcarrier) of the carrier."""
    carrier_size = 12 * header.nprb
    table = np.zeros((SYMBOLS, carrier_size), dtype=np.int64)
    offsets = np.arange(SYMBOLS, dtype=np.int64)[:, None] - header.l0
    for user, (slope, step) in zip(users, params):
        start = 12 * user.first_prb
        end = min(12 * (user.first_prb + user.prb_count), carrier_size)
        if end <= start:
            continue
        j = np.arange(end - start, dtype=np.int64)[None, :]
        p20 = (-step * offsets - slope * j) % (1 << 20)
        table[:, start:end] = ((p20 + 8) >> 4) % (1 << 16)
    return table


def pass2_phases(header, users, params, count):
    """phi16 of pass-2 beats 0..count-1 (0 past the 28N-th beat)."""
    carrier_size = 12 * header.nprb
    table = phase_table(header, users, params)
    index = np.arange(count)
    symbol = index // (2 * carrier_size)
    subcarrier = (index % (2 * carrier_size)) // 2
    inside = index < SYMBOLS * 2 * carrier_size
    phases = np.zeros(count, dtype=np.int64)
    phases[inside] = table[symbol[inside], subcarrier[inside]]
    return phases


def pass2_tags(header, users, params, beats):
    """re_* values of the pass-2 beats (data, sop, eop), in order."""
    carrier_size = 12 * header.nprb
    phases = pass2_phases(header, users, params, len(beats))
    tags = []
    for index, beat in enumerate(beats):
        symbol, rest = divmod(index, 2 * carrier_size)
        subcarrier, half = divmod(rest, 2)
        if symbol < SYMBOLS:
            tag, _ = _user_tag(users, subcarrier, carrier_size)
        else:
            tag, _ = _user_tag([], 0, carrier_size)
            subcarrier = 0
        tag.update({"re_pass2": 1, "re_sop": beat[1], "re_eop": beat[2], "re_half": half,
                    "re_sym": 0, "re_prb": subcarrier // 12, "re_prb_last": int(subcarrier % 12 == 11),
                    "re_dmrs": 0, "re_even": int(subcarrier % 2 == 0), "re_phase": int(phases[index])})
        tags.append(tag)
    return tags


def correct_pass2(header, users, params, beats):
    """Output beats (data, sop, eop) for the pass-2 beats, in order."""
    if not beats:
        return []
    phases = pass2_phases(header, users, params, len(beats))
    res = beats_to_res([beat[0] for beat in beats])
    phi = np.broadcast_to(phases[:, None], res.shape[:2])
    o_i, o_q = rotate(res[..., 0], res[..., 1], phi)
    datas = res_to_beats(np.stack([o_i, o_q], axis=-1))
    return [(data, beat[1], beat[2]) for data, beat in zip(datas, beats)]


# =============================================================================
# Report
# =============================================================================

def report_beats(header, u, user, result, pass_error):
    # A reuse header's carrier can cut a kept user. The interface
    # specification, section 3.4, leaves that user's record unspecified, so
    # both beats are masked whole and only rpt_last is compared.
    if user_inside(user, header.nprb):
        masks = (REPORT_MASK_BEAT0, REPORT_MASK_BEAT1)
    else:
        masks = (0, 0)
    beat0 = (user.ue
             | u << 8
             | header.carrier << 14
             | header.slot << 16
             | (result["f"] & 0xFFFFFF) << 24
             | int(result["silent"]) << 48
             | int(result["loaded"]) << 49
             | int(result["valid"]) << 50
             | int(pass_error) << 51)
    beat1 = result["theta_l16"] | result["theta_x16"] << 16
    return [(beat0, masks[0], 0), (beat1, masks[1], 1)]


# =============================================================================
# Stream formats
# =============================================================================

Beat = namedtuple("Beat", "data kind sop eop gap")
SEGMENT_END = "segment end"

STIM_DIGITS = 68
OUT_DIGITS = 65
RPT_DIGITS = 33
GENERATED_NOTE = "// Generated by model/gen_cases.py from the reference model. Do not edit."


def stim_line(beat):
    if beat is SEGMENT_END:
        return format(15 << 260, "0%dx" % STIM_DIGITS)
    value = (beat.data | beat.kind << 256 | int(beat.sop) << 258 | int(beat.eop) << 259
             | beat.gap << 264)
    return format(value, "0%dx" % STIM_DIGITS)


def out_line(beat):
    if beat is SEGMENT_END:
        return format(3 << 258, "0%dx" % OUT_DIGITS)
    data, sop, eop = beat
    return format(data | int(sop) << 256 | int(eop) << 257, "0%dx" % OUT_DIGITS)


def rpt_line(beat):
    if beat is SEGMENT_END:
        return format(7 << 129, "0%dx" % RPT_DIGITS)
    data, mask, last = beat
    return format(data | mask << 64 | last << 128, "0%dx" % RPT_DIGITS)


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def parse_stim(value):
    if field(value, 260, 4) == 15:
        return SEGMENT_END
    return Beat(field(value, 0, 256), field(value, 256, 2), field(value, 258, 1),
                field(value, 259, 1), field(value, 264, 8))


# =============================================================================
# Block model
# =============================================================================

EXPECT_CFG = "EXPECT_CFG"
IN_CFG = "IN_CFG"
EXPECT_P1 = "EXPECT_P1"
IN_P1 = "IN_P1"
P1_DRAIN = "IN_P1_DRAIN"
EXPECT_P2 = "EXPECT_P2"
IN_P2 = "IN_P2"


class TfoModel:
    """Port-level behaviour of tfo_top: push beats, read .out and .rpt."""

    def __init__(self):
        self.history = [0] * UES
        self.out = []
        self.rpt = []
        self.slots = []
        self.reset()

    def reset(self):
        self.state = EXPECT_CFG
        self.header = None
        self.users = []
        self.hist_valid = [False] * UES
        self.params = []
        self.packet = None
        self.pass_beats = []
        self.pass_error = False

    def end_segment(self):
        """A segment end stands for the core reset that the testbench applies
        between two segments. A pass still open is flushed and every register
        returns to its reset value, while SRAM contents survive."""
        if self.state == IN_P2:
            self._finish_pass2()
        self.out.append(SEGMENT_END)
        self.rpt.append(SEGMENT_END)
        self.reset()

    def push(self, beat):
        if beat is SEGMENT_END:
            self.end_segment()
            return
        handlers = {
            EXPECT_CFG: self._in_expect_cfg,
            IN_CFG: self._in_packet,
            EXPECT_P1: self._in_expect_p1,
            IN_P1: self._in_pass1,
            P1_DRAIN: self._in_drain,
            EXPECT_P2: self._in_expect_p2,
            IN_P2: self._in_pass2,
        }
        handlers[self.state](beat)

    # ---- configuration packet ------------------------------------------------

    def _in_expect_cfg(self, beat):
        if beat.kind == KIND_CONFIG and beat.sop:
            self._start_packet(beat)

    def _start_packet(self, beat):
        header = decode_header(beat.data)
        self.packet = {"header": header, "beats": 1, "entries": [], "valid": header_ok(header)}
        self.state = IN_CFG
        if beat.eop:
            self._end_packet()

    def _in_packet(self, beat):
        if beat.kind != KIND_CONFIG:
            # A beat of any other kind, the reserved one included, ends the
            # packet as invalid and is then dropped in EXPECT_CFG.
            self.packet = None
            self.state = EXPECT_CFG
            self._in_expect_cfg(beat)
            return

        # A kind-0 beat inside a packet belongs to it even with in_sop set.
        packet = self.packet
        header = packet["header"]
        base = 4 * (packet["beats"] - 1)
        packet["beats"] += 1
        for n in range(4):
            if base + n < header.user_count:
                entry = decode_entry(field(beat.data, 64 * n, 64))
                previous = packet["entries"][-1] if packet["entries"] else None
                if not entry_ok(entry, previous, header.nprb):
                    packet["valid"] = False
                packet["entries"].append(entry)
        if beat.eop:
            self._end_packet()

    def _end_packet(self):
        packet = self.packet
        header = packet["header"]
        expected = 1 + (header.user_count + 3) // 4
        valid = packet["valid"] and packet["beats"] == expected
        self.packet = None
        if not valid:
            # The active header and table stay, also for a packet that began
            # in EXPECT_P1, but the slot is lost and a new packet is awaited.
            self.state = EXPECT_CFG
            return
        self.header = header
        if not header.reuse:
            self.users = packet["entries"][:header.user_count]
        self.state = EXPECT_P1

    # ---- pass 1 ----------------------------------------------------------------

    def _in_expect_p1(self, beat):
        if beat.kind == KIND_CONFIG and beat.sop:
            self._start_packet(beat)
        elif beat.kind == KIND_PASS1 and beat.sop:
            self.state = IN_P1
            self.pass_beats = []
            self.pass_error = False
            self._in_pass1(beat)

    def _in_pass1(self, beat):
        # The reserved kind marks the pass like any other foreign kind, and
        # in_sop on a later kind-1 beat is ignored.
        if beat.kind != KIND_PASS1:
            self.pass_error = True
            return
        self.pass_beats.append((beat.data, beat.sop, beat.eop))
        count = len(self.pass_beats)
        expected = 4 * 12 * self.header.nprb
        if beat.eop:
            if count < expected:
                self.pass_error = True
            self._estimate()
        elif count == expected:
            self.pass_error = True
            self.state = P1_DRAIN

    def _in_drain(self, beat):
        if beat.kind != KIND_PASS1:
            self.pass_error = True
        elif beat.eop:
            self._estimate()

    # ---- estimation and reports -------------------------------------------------

    def _estimate(self):
        header = self.header
        words, _ = pass1_partition(header, self.users, self.pass_beats)
        self.pass_beats = []
        d = header.l1 - header.l0
        self.params = []
        records = []
        for u, user in enumerate(self.users):
            lag_i, lag_q, x_i, x_q = combine(words, u)
            theta_l20, theta_l16 = vec_angle(lag_i, lag_q)
            theta_x20, theta_x16 = vec_angle(x_i, x_q)
            silent = max(abs(x_i), abs(x_q)) < header.mag_floor
            restart = bool(user.restart) and not header.reuse
            valid, f, loaded = filter_update(self.hist_valid[user.ue], self.history[user.ue],
                                             theta_x16, d, header.weight, silent, restart)
            self.hist_valid[user.ue] = valid
            self.history[user.ue] = f
            slope, step = phase_parameters(theta_l20, silent, valid, f)
            self.params.append((slope, step))
            result = {"f": f if valid else 0, "silent": silent, "loaded": loaded, "valid": valid,
                      "theta_l16": theta_l16, "theta_x16": theta_x16, "theta_l20": theta_l20,
                      "theta_x20": theta_x20, "sums": (lag_i, lag_q, x_i, x_q),
                      "slope": slope, "step": step, "specified": user_inside(user, header.nprb)}
            records.append(result)
            self.rpt.extend(report_beats(header, u, user, result, self.pass_error))
        self.slots.append({"header": header, "users": list(self.users), "records": records,
                           "pass_error": self.pass_error})
        self.state = EXPECT_P2

    # ---- pass 2 ----------------------------------------------------------------

    def _in_expect_p2(self, beat):
        if beat.kind == KIND_PASS2 and beat.sop:
            self.state = IN_P2
            self.pass_beats = []
            self._in_pass2(beat)

    def _in_pass2(self, beat):
        if beat.kind != KIND_PASS2:
            return
        self.pass_beats.append((beat.data, beat.sop, beat.eop))
        if beat.eop:
            self._finish_pass2()
            self.state = EXPECT_CFG

    def _finish_pass2(self):
        self.out.extend(correct_pass2(self.header, self.users, self.params, self.pass_beats))
        self.pass_beats = []


def run_beats(beats):
    model = TfoModel()
    for beat in beats:
        model.push(beat)
    return model


def run_stim_file(path):
    return run_beats([parse_stim(value) for value in read_hex(path)])
