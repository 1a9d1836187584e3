#!/usr/bin/env python3
# =============================================================================
# gen_cases.py        Testbench vector cases from the reference model
# =============================================================================

import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

from channel import SlotSpec, UserSpec, config_packet, slot_beats, synthesize, with_gaps
from tfo_model import (CORDIC_ANGLES, GENERATED_NOTE, KIND_CONFIG, KIND_PASS1, KIND_PASS2,
                       KIND_RESERVED, SEGMENT_END, Beat, Entry, out_line, rpt_line, run_beats,
                       stim_line)

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASES = {}


def case(name):
    def register(function):
        CASES[name] = function
        return function
    return register


def full_slot(spec, **grids):
    packet, pass1, pass2 = slot_beats(spec, **grids)
    return packet + pass1 + pass2


def clear_marks(beats):
    return [beat._replace(sop=0, eop=0) for beat in beats]


def inter_symbol_magnitudes(spec, grid):
    """max(|XI|, |XQ|) of every user of a slot, as the floor compares it."""
    model = run_beats(full_slot(replace(spec, mag_floor=0), grid=grid))
    return [max(abs(record["sums"][2]), abs(record["sums"][3])) for record in model.slots[0]["records"]]


def rotation_at_zero(y_i, y_q):
    """x and y of the rotator after its 16 micro-rotations by phase 0."""
    x, y, z = 4 * y_i, 4 * y_q, 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
    return x, y


def rounding_ties(rng, count):
    """REs whose I or Q, turned by phase 0, lands exactly half-way in rnd(., 17).

    x * 19898 + 2^16 is a multiple of 2^17 exactly when x = 2^15 modulo 2^16.
    Ties that would saturate are left out.
    """
    values = np.arange(-32768, 32768, dtype=np.int64)
    ties = []
    while len(ties) < count:
        other = int(rng.integers(-24000, 24001))
        x, _ = rotation_at_zero(values, other)
        ties += [(int(v), other) for v in values[(x % 65536 == 32768) & (np.abs(x) < 200000)]]
        _, y = rotation_at_zero(other, values)
        ties += [(other, int(v)) for v in values[(y % 65536 == 32768) & (np.abs(y) < 200000)]]
    return ties[:count]


# =============================================================================
# Sustained workload
# =============================================================================

@case("workload")
def workload():
    users = [
        UserSpec(1, 0, 2, amplitude=4000, to_ns=150, cfo_hz=300),
        UserSpec(2, 2, 4, amplitude=3000, to_ns=-200, cfo_hz=-500),
        UserSpec(3, 7, 1, amplitude=5000, to_ns=50, cfo_hz=900),
        UserSpec(4, 8, 8, amplitude=2500, to_ns=400, cfo_hz=120),
        UserSpec(5, 16, 3, amplitude=4000, to_ns=-100, cfo_hz=-1200),
        UserSpec(6, 19, 5, amplitude=3500, to_ns=250, cfo_hz=700),
    ]
    beats = []
    for n in range(3):
        spec = SlotSpec(nprb=24, users=users, slot=4 + n, n_id=517, n_start=3, weight=2,
                        noise=150, reuse=int(n == 2), seed=100 + n)
        beats += full_slot(spec)
    return beats + [SEGMENT_END]


# =============================================================================
# Four interleaved carriers
# =============================================================================

@case("carriers")
def carriers():
    rng = np.random.default_rng(200)
    carrier_specs = [
        dict(nprb=4, n_start=0, n_id=0, n_scid=0, l0=2, l1=11, weight=0,
             users=[UserSpec(10, 0, 2, to_ns=120, cfo_hz=250), UserSpec(11, 2, 2, to_ns=-80, cfo_hz=-600)]),
        dict(nprb=6, n_start=27, n_id=301, n_scid=1, l0=3, l1=10, weight=1,
             users=[UserSpec(20, 0, 1, to_ns=300, cfo_hz=800), UserSpec(21, 1, 3, to_ns=-250, cfo_hz=150),
                    UserSpec(22, 5, 1, amplitude=2000, to_ns=0, cfo_hz=-900)]),
        dict(nprb=8, n_start=0, n_id=1007, n_scid=0, l0=2, l1=7, weight=3,
             users=[UserSpec(30, 1, 6, amplitude=3000, to_ns=500, cfo_hz=-1500)]),
        dict(nprb=16, n_start=133, n_id=65535, n_scid=1, l0=0, l1=13, weight=7,
             users=[UserSpec(40, 0, 4, to_ns=-400, cfo_hz=500), UserSpec(41, 4, 4, to_ns=60, cfo_hz=-700),
                    UserSpec(42, 8, 3, amplitude=1500, to_ns=200, cfo_hz=0),
                    UserSpec(43, 12, 4, amplitude=6000, to_ns=-30, cfo_hz=1000)]),
    ]
    beats = []
    for round_index in range(2):
        for carrier, fields in enumerate(carrier_specs):
            spec = SlotSpec(carrier=carrier, slot=10 * carrier + round_index, noise=120,
                            seed=210 + 4 * round_index + carrier, **fields)
            beats += with_gaps(full_slot(spec), rng, 0.01, 4)
    return beats + [SEGMENT_END]


# =============================================================================
# Resets
# =============================================================================

@case("reset_core")
def reset_core():
    users = [UserSpec(50, 0, 1, to_ns=100, cfo_hz=400), UserSpec(51, 1, 3, to_ns=-150, cfo_hz=-300)]
    first = SlotSpec(nprb=4, users=users, slot=1, n_id=42, weight=2, noise=100, seed=300)
    packet, pass1, pass2 = slot_beats(first)
    middle = len(pass2) // 2
    # The gap field holds at most 255 idle cycles.
    pass2[middle] = pass2[middle]._replace(gap=255)
    second = SlotSpec(nprb=4, users=users, slot=2, n_id=42, weight=2, noise=100, seed=301)
    return packet + pass1 + pass2 + [SEGMENT_END] + full_slot(second) + [SEGMENT_END]


@case("reset_tim")
def reset_tim():
    # Slot 22 loads the slot count right after a tim reset, slot 23 loads it
    # again at a plain slot strobe, and the tim reset before slot 25 clears it.
    users = [UserSpec(55, 0, 2, to_ns=80, cfo_hz=350), UserSpec(56, 3, 3, to_ns=-60, cfo_hz=-450)]
    air_slots = {2: 0x1234, 3: 0x5678}
    beats = []
    for n in range(6):
        spec = SlotSpec(nprb=6, users=users, slot=20 + n, n_id=9, weight=1, noise=100, seed=320 + n,
                        air_load=int(n in air_slots), air_slot=air_slots.get(n, 0))
        beats += full_slot(spec)
    return beats + [SEGMENT_END]


# =============================================================================
# Backpressure
# =============================================================================

@case("backpressure")
def backpressure():
    users = [UserSpec(60, 0, 3, to_ns=200, cfo_hz=-250), UserSpec(61, 3, 1, to_ns=-90, cfo_hz=600),
             UserSpec(62, 5, 4, amplitude=2500, to_ns=350, cfo_hz=100),
             UserSpec(63, 9, 3, to_ns=0, cfo_hz=-1100)]
    beats = []
    for n in range(2):
        spec = SlotSpec(nprb=12, users=users, slot=30 + n, n_id=1234, n_start=5, weight=2, noise=100,
                        seed=400 + n)
        beats += full_slot(spec)
    return beats + [SEGMENT_END]


# =============================================================================
# Malformed input
# =============================================================================

@case("malformed")
def malformed():
    rng = np.random.default_rng(500)
    slot_numbers = iter(range(160))
    seeds = iter(range(510, 1000))
    beats = []

    def spec_of(nprb=1, users=None, **fields):
        if users is None:
            users = [UserSpec(90, 0, 1, to_ns=100, cfo_hz=400)]
        return SlotSpec(nprb=nprb, users=users, slot=next(slot_numbers), n_id=77, weight=1, noise=100,
                        seed=next(seeds), **fields)

    def good():
        beats.extend(full_slot(spec_of()))

    def passes_only(spec):
        # Short stand-ins for the passes of a slot whose packet was refused.
        _, pass1, pass2 = slot_beats(spec)
        return pass1[:4] + pass1[-1:] + pass2[:4] + pass2[-1:]

    def bad_packet(header_changes=None, entries=None, nprb=1):
        spec = spec_of(nprb=nprb)
        if entries is None:
            entries = [user.entry() for user in spec.users]
        header = spec.header(user_count=len(entries))._replace(**(header_changes or {}))
        return config_packet(header, entries), passes_only(spec_of())

    # A good slot first gives the refused packets an active table to keep.
    good()

    # header fields
    for changes in (dict(nprb=0), dict(nprb=513), dict(l0=5, l1=5), dict(l0=9, l1=4), dict(l0=3, l1=14)):
        packet, passes = bad_packet(changes)
        beats.extend(packet + passes)
        good()

    # more than 64 users
    packet, passes = bad_packet(dict(nprb=65), [Entry(100 + n, n, 1, 0) for n in range(65)])
    beats.extend(packet + passes)
    good()

    # unsorted, overlapping, beyond the carrier, empty entries
    for nprb, entries in ((2, [Entry(91, 1, 1, 0), Entry(92, 0, 1, 0)]),
                          (4, [Entry(91, 0, 2, 0), Entry(92, 1, 2, 0)]),
                          (1, [Entry(91, 0, 2, 0)]),
                          (2, [Entry(91, 0, 1, 0), Entry(92, 2, 1, 0)]),
                          (2, [Entry(91, 0, 0, 0)])):
        packet, passes = bad_packet(dict(nprb=nprb), entries)
        beats.extend(packet + passes)
        good()

    # early in_eop on the header of a two-user packet
    packet, passes = bad_packet(None, [Entry(91, 0, 1, 0), Entry(92, 1, 1, 0)], nprb=2)
    packet = [packet[0]._replace(eop=1), packet[1]]
    beats.extend(packet + passes)
    good()

    # early in_eop inside a five-user packet
    packet, passes = bad_packet(dict(nprb=5), [Entry(91 + n, n, 1, 0) for n in range(5)])
    packet[1] = packet[1]._replace(eop=1)
    beats.extend(packet + passes)
    good()

    # late in_eop after one beat too many
    packet, passes = bad_packet()
    packet = [packet[0], packet[1]._replace(eop=0), Beat(0, KIND_CONFIG, 0, 1, 0)]
    beats.extend(packet + passes)
    good()

    # reuse with an entry beat, and reuse with a second beat
    packet, passes = bad_packet(dict(reuse=1))
    beats.extend(packet + passes)
    good()
    packet, passes = bad_packet(dict(reuse=1), [])
    packet = [packet[0]._replace(eop=0), Beat(0, KIND_CONFIG, 0, 1, 0)]
    beats.extend(packet + passes)
    good()

    # packet cut short by a pass-1 beat
    spec = spec_of()
    packet, pass1, pass2 = slot_beats(spec)
    beats.extend([packet[0]] + pass1 + pass2)
    good()

    # pass beats without a packet
    _, pass1, pass2 = slot_beats(spec_of())
    beats.extend(pass1 + pass2)
    good()

    # beats of other kinds inside both passes
    packet, pass1, pass2 = slot_beats(spec_of())
    foreign_p1 = [Beat(pass1[3].data, KIND_PASS2, 0, 0, 0), Beat(packet[0].data, KIND_CONFIG, 1, 1, 0)]
    foreign_p2 = [Beat(pass2[7].data, KIND_PASS1, 0, 0, 0), Beat(packet[0].data, KIND_CONFIG, 1, 1, 0),
                  Beat(pass2[9].data, KIND_PASS1, 1, 0, 0)]
    beats.extend(packet + pass1[:20] + foreign_p1 + pass1[20:] + pass2[:100] + foreign_p2 + pass2[100:])
    good()

    # short pass 1 ending between the l1 closes of two users
    spec = spec_of(nprb=2, users=[UserSpec(93, 0, 1, to_ns=150, cfo_hz=300),
                                  UserSpec(94, 1, 1, to_ns=-50, cfo_hz=-700)])
    packet, pass1, pass2 = slot_beats(spec)
    cut = 80
    pass1 = pass1[:cut - 1] + [pass1[cut - 1]._replace(eop=1)] + pass1[cut:-1] + [pass1[-1]._replace(eop=0)]
    beats.extend(packet + pass1 + pass2)
    good()

    # short pass 1 inside the l0 symbol of a one-user slot
    packet, pass1, pass2 = slot_beats(spec_of())
    beats.extend(packet + pass1[:19] + [pass1[19]._replace(eop=1)] + pass2)
    good()

    # long pass 1, in_eop six beats after the 4N-th
    packet, pass1, pass2 = slot_beats(spec_of())
    extra = clear_marks(pass1[:6])
    extra[-1] = extra[-1]._replace(eop=1)
    beats.extend(packet + pass1[:-1] + [pass1[-1]._replace(eop=0)] + extra + pass2)
    good()

    # short pass 2, followed by stray pass-2 beats
    packet, pass1, pass2 = slot_beats(spec_of())
    beats.extend(packet + pass1 + pass2[:149] + [pass2[149]._replace(eop=1)] + clear_marks(pass2[150:170]))
    good()

    # long pass 2 with extreme REs past the 28N-th beat
    packet, pass1, pass2 = slot_beats(spec_of())
    extra = [Beat(int.from_bytes(rng.bytes(32), "little"), KIND_PASS2, 0, 0, 0) for _ in range(24)]
    extra[0] = extra[0]._replace(data=int("80008000" * 4 + "7fff8000" * 2 + "7fff7fff" * 2, 16))
    extra[-1] = extra[-1]._replace(eop=1)
    beats.extend(packet + pass1 + pass2[:-1] + [pass2[-1]._replace(eop=0)] + extra)
    good()

    # reserved kind everywhere
    reserved = [Beat(0, KIND_RESERVED, 1, 0, 0), Beat(0, KIND_RESERVED, 0, 0, 0), Beat(0, KIND_RESERVED, 1, 1, 0)]
    packet, pass1, pass2 = slot_beats(spec_of())
    beats.extend(reserved + packet + reserved + pass1[:10] + reserved[1:2] + pass1[10:] + reserved
                 + pass2[:50] + reserved + pass2[50:])
    good()

    # second packet in EXPECT_P1, stray beats before both passes
    first = spec_of(users=[UserSpec(95, 0, 1, restart=1, to_ns=-300, cfo_hz=200)])
    packet, _, _ = slot_beats(first)
    beats.extend(packet)
    packet, pass1, pass2 = slot_beats(spec_of())
    beats.extend(packet + clear_marks(pass1[:2]) + pass1 + clear_marks(pass2[:2]) + pass2)
    good()

    # invalid packet in EXPECT_P1
    packet, _, _ = slot_beats(spec_of())
    refused, _ = bad_packet(dict(l0=12, l1=12))
    _, pass1, pass2 = slot_beats(spec_of())
    beats.extend(packet + refused + pass1 + pass2)
    good()

    # slot without users
    spec = spec_of(nprb=1, users=[])
    beats.extend(full_slot(spec, grid=synthesize(spec_of())))
    good()

    return with_gaps(beats, rng, 0.005, 3) + [SEGMENT_END]


# =============================================================================
# Smallest and largest user counts
# =============================================================================

@case("one_user")
def one_user():
    beats = []
    spec = SlotSpec(nprb=1, users=[UserSpec(70, 0, 1, to_ns=200, cfo_hz=-400)], slot=3, n_id=500,
                    n_start=1, weight=1, noise=100, seed=600)
    beats += full_slot(spec)
    spec = SlotSpec(nprb=8, users=[UserSpec(71, 0, 8, to_ns=-350, cfo_hz=650)], slot=4, n_id=500,
                    n_start=1, weight=1, noise=100, seed=601)
    beats += full_slot(spec)
    rng = np.random.default_rng(602)
    users = [UserSpec(100 + n, n, 1, amplitude=float(rng.uniform(1000, 6000)),
                      to_ns=float(rng.uniform(-400, 400)), cfo_hz=float(rng.uniform(-1000, 1000)))
             for n in range(64)]
    spec = SlotSpec(nprb=64, users=users, slot=5, n_id=500, n_start=1, weight=1, noise=100, seed=603)
    beats += full_slot(spec)
    return beats + [SEGMENT_END]


# =============================================================================
# CFO filter across slots
# =============================================================================

@case("filter")
def filter_history():
    # (l0, l1, UE swept near the edge, its CFO per slot)
    groups = [(2, 11, 10, (1350, 1450, 1530, 1600, 1680)),
              (3, 8, 11, (2600, 2720, 2800, 2880, 2950)),
              (6, 7, 12, (13200, 13700, 14200, 14700))]
    beats = []
    slot = 0
    for l0, l1, sweep_ue, sweep in groups:
        for position, sweep_hz in enumerate(sweep):
            # UE 20 changes hands at slot 4 without restart and restarts at slot 9
            reuse_hz = 600 if slot < 4 else -900
            # UE 30 is silent in slots 3 to 5, UE 40 restarts silent at slot 3
            users = [
                UserSpec(sweep_ue, 0, 1, restart=int(position == 0), amplitude=3000, to_ns=100, cfo_hz=sweep_hz),
                UserSpec(20, 1, 1, restart=int(slot == 9), amplitude=3000, to_ns=-100, cfo_hz=reuse_hz),
                UserSpec(30, 2, 1, amplitude=0 if 3 <= slot <= 5 else 3000, to_ns=50, cfo_hz=200),
                UserSpec(40, 3, 1, restart=int(slot == 3), amplitude=0 if slot in (3, 4) else 3000,
                         to_ns=-50, cfo_hz=-300),
            ]
            spec = SlotSpec(nprb=4, users=users, slot=slot, n_id=808, l0=l0, l1=l1, weight=1,
                            mag_floor=1 << 20, noise=200, seed=700 + slot)
            beats += full_slot(spec)
            slot += 1
    return beats + [SEGMENT_END]


# =============================================================================
# Scaling and rounding
# =============================================================================

@case("scale")
def scale():
    users = [UserSpec(80, 0, 1, amplitude=64, to_ns=200, cfo_hz=400),
             UserSpec(81, 1, 40, amplitude=8000, to_ns=-300, cfo_hz=-700),
             UserSpec(82, 41, 16, amplitude=64, to_ns=0, cfo_hz=0)]
    spec = SlotSpec(nprb=57, users=users, slot=7, n_id=333, n_start=2, weight=2, mag_floor=1000, noise=2,
                    seed=800)
    return full_slot(spec) + [SEGMENT_END]


@case("saturate")
def saturate():
    # Pass 2 carries REs of (30000, 30000) on the user, which the CFO correction
    # turns by about -45 degrees in symbols 12 and 13, and extreme REs on PRB 4.
    users = [UserSpec(85, 0, 4, amplitude=30000 * np.sqrt(2), to_ns=0, cfo_hz=350)]
    spec = SlotSpec(nprb=5, users=users, slot=9, n_id=4, weight=0, noise=0, seed=900)
    grid = synthesize(spec)
    corrected = grid.copy()
    corrected[:, :48] = 30000
    extremes = np.array([[-32768, -32768], [32767, -32768], [-32768, 32767], [32767, 32767]], dtype=np.int16)
    corrected[:, 48:] = extremes[np.arange(12 * 16) % 4].reshape(12, 16, 2)[None]
    beats = full_slot(spec, grid=grid, pass2_grid=corrected)

    # The same channel for UE 86, with the signs of I and Q varied per
    # subcarrier, so that both components clamp at each end of the range.
    spec = replace(spec, users=[replace(users[0], ue=86, restart=1)])
    signs = np.array([[1, 1], [-1, -1], [1, -1], [-1, 1]], dtype=np.int16)
    mixed = grid.copy()
    mixed[:, :48] = 30000 * signs[np.arange(48) % 4][:, None, :]
    return beats + full_slot(spec, grid=grid, pass2_grid=mixed) + [SEGMENT_END]


# =============================================================================
# Carrier of 512 PRBs
# =============================================================================

@case("wide")
def wide():
    # Users on both PRB stores and across their boundary at PRB 256, with UE
    # numbers that differ only in bit 7 (5 and 133, 12 and 140). The weak
    # one-PRB users let the low bits of their stored PRB sums reach thetaX.
    # Pass 2 ends after 300 beats, and the second slot, on a small carrier,
    # reads back the history of those UEs.
    users = [UserSpec(5, 0, 8, amplitude=4000, to_ns=150, cfo_hz=400),
             UserSpec(140, 8, 4, amplitude=2500, to_ns=-250, cfo_hz=-800),
             UserSpec(12, 40, 100, amplitude=3000, to_ns=60, cfo_hz=250),
             UserSpec(200, 250, 12, amplitude=3500, to_ns=-120, cfo_hz=700),
             UserSpec(133, 300, 2, amplitude=300, to_ns=200, cfo_hz=-900),
             UserSpec(255, 340, 1, amplitude=200, to_ns=0, cfo_hz=1100),
             UserSpec(129, 350, 1, amplitude=300, to_ns=-80, cfo_hz=600),
             UserSpec(180, 360, 1, amplitude=250, to_ns=90, cfo_hz=-300),
             UserSpec(230, 370, 1, amplitude=350, to_ns=-40, cfo_hz=150),
             UserSpec(250, 380, 1, amplitude=300, to_ns=30, cfo_hz=-650),
             UserSpec(128, 400, 112, amplitude=3000, to_ns=-300, cfo_hz=-500)]
    spec = SlotSpec(nprb=512, users=users, slot=50, n_id=2047, n_start=17, weight=1, noise=60,
                    seed=1100)
    packet, pass1, pass2 = slot_beats(spec)
    cut = 300
    beats = packet + pass1 + pass2[:cut - 1] + [pass2[cut - 1]._replace(eop=1)]

    users = [UserSpec(5, 0, 2, amplitude=4000, to_ns=150, cfo_hz=400),
             UserSpec(12, 2, 1, amplitude=3000, to_ns=60, cfo_hz=250),
             UserSpec(133, 3, 2, amplitude=3000, to_ns=200, cfo_hz=-900),
             UserSpec(140, 5, 3, amplitude=2500, to_ns=-250, cfo_hz=-800)]
    spec = SlotSpec(nprb=8, users=users, slot=51, n_id=2047, n_start=17, weight=1, noise=60,
                    seed=1101)
    beats += full_slot(spec)

    # The floor lies between the inter-symbol magnitudes of UEs 21 and 22
    # (s_X 2 and 3) and four times them, so a lost bit of s_X turns them from
    # silent to loaded. PRB 11 is outside every user and turns by phase 0;
    # its pass-2 REs are rounding ties of the rotator gain.
    users = [UserSpec(20, 0, 1, amplitude=9000, to_ns=100, cfo_hz=300),
             UserSpec(21, 1, 4, restart=1, amplitude=3000, to_ns=-150, cfo_hz=-450),
             UserSpec(22, 5, 6, restart=1, amplitude=3000, to_ns=80, cfo_hz=650)]
    spec = SlotSpec(nprb=12, users=users, slot=52, n_id=2047, n_start=17, weight=1, noise=60,
                    seed=1102)
    grid = synthesize(spec)
    magnitudes = inter_symbol_magnitudes(spec, grid)
    floor = int(2 * np.sqrt(max(magnitudes[1:]) * min(magnitudes[1:])))
    assert max(magnitudes[1:]) * 1.3 < floor < min(magnitudes[1:]) * 4 / 1.3 < magnitudes[0], magnitudes
    spec = replace(spec, mag_floor=floor)
    ties = np.array(rounding_ties(np.random.default_rng(1103), 64), dtype=np.int16)
    corrected = grid.copy()
    corrected[:, 132:144] = ties[np.arange(14 * 12 * 16) % 64].reshape(14, 12, 16, 2)
    beats += full_slot(spec, grid=grid, pass2_grid=corrected)

    # A pass 2 of two beats, which the bench parks in the east skid buffer.
    # The advance enable then toggles, so the next pass 1 runs with frozen
    # cycles inside its inter-symbol bursts.
    users = [UserSpec(23, 0, 1, amplitude=3000, to_ns=50, cfo_hz=-200)]
    spec = SlotSpec(nprb=1, users=users, slot=53, n_id=2047, n_start=17, weight=1, noise=60, seed=1104)
    packet, pass1, pass2 = slot_beats(spec)
    beats += packet + pass1 + pass2[:1] + [pass2[1]._replace(eop=1)]
    users = [UserSpec(24, 0, 1, amplitude=4000, to_ns=-60, cfo_hz=500),
             UserSpec(25, 1, 3, restart=1, amplitude=2500, to_ns=120, cfo_hz=-700)]
    spec = SlotSpec(nprb=4, users=users, slot=54, n_id=2047, n_start=17, weight=1, noise=60, seed=1105)
    beats += full_slot(spec)
    return beats + [SEGMENT_END]


# =============================================================================
# Table reuse
# =============================================================================

@case("reuse")
def reuse():
    users = [UserSpec(75, 0, 2, restart=1, to_ns=120, cfo_hz=500),
             UserSpec(76, 2, 3, restart=1, to_ns=-200, cfo_hz=-350),
             UserSpec(77, 5, 1, restart=0, to_ns=40, cfo_hz=900)]
    common = dict(nprb=6, n_id=62, weight=2, noise=100)
    beats = full_slot(SlotSpec(users=users, slot=40, seed=1000, **common))
    beats += full_slot(SlotSpec(users=users, slot=41, reuse=1, seed=1001, **common))
    _, pass1, pass2 = slot_beats(SlotSpec(users=users, slot=42, seed=1002, **common))
    beats += pass1 + pass2
    users = [replace(users[0], cfo_hz=-400), replace(users[1], restart=0), users[2]]
    beats += full_slot(SlotSpec(users=users, slot=43, seed=1003, **common))
    beats += full_slot(SlotSpec(users=users, slot=44, reuse=1, seed=1004, **common))

    # carrier that cuts a kept user
    # The reuse header of slot 46 ends the carrier at PRB 10, inside UE 100
    # (PRBs 9 to 14) and short of UE 101 (PRB 15). Their records are masked,
    # and their histories are free from then on, so no later slot may name
    # them. The pass-1 REs of UE 100 are kept, while its pass-2 REs are zero,
    # which the rotator keeps at zero for any phase.
    users = [UserSpec(10, 0, 3, amplitude=3000, to_ns=250, cfo_hz=400),
             UserSpec(11, 4, 4, amplitude=3000, to_ns=-150, cfo_hz=-600),
             UserSpec(100, 9, 6, amplitude=3000, to_ns=-400, cfo_hz=800),
             UserSpec(101, 15, 1, amplitude=3000, to_ns=100, cfo_hz=-300)]
    common = dict(n_id=62, weight=2, noise=100)
    beats += full_slot(SlotSpec(nprb=16, users=users, slot=45, seed=1005, **common))
    cut = SlotSpec(nprb=11, users=users[:2] + [replace(users[2], prb_count=2)], slot=46, reuse=1,
                   seed=1006, **common)
    grid = synthesize(cut)
    zeroed = grid.copy()
    zeroed[:, 12 * 9:] = 0
    beats += full_slot(cut, grid=grid, pass2_grid=zeroed)
    return beats + [SEGMENT_END]


# =============================================================================
# Files
# =============================================================================

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write(GENERATED_NOTE + "\n")
        handle.write("\n".join(lines) + "\n")


def check_cut_users(name, model):
    """A UE cut by a reuse header's carrier has a free history afterwards."""
    free = set()
    for slot in model.slots:
        for user, record in zip(slot["users"], slot["records"]):
            if user.ue in free:
                raise ValueError("%s: slot %d names UE %d after a carrier cut it"
                                 % (name, slot["header"].slot, user.ue))
            if not record["specified"]:
                free.add(user.ue)


def write_case(name, beats):
    model = run_beats(beats)
    check_cut_users(name, model)
    folder = CASES_DIR / name
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "stim.hex", [stim_line(beat) for beat in beats])
    write_lines(folder / "out.hex", [out_line(beat) for beat in model.out])
    write_lines(folder / "rpt.hex", [rpt_line(beat) for beat in model.rpt])
    return model


def main(names):
    for name in names or CASES:
        beats = CASES[name]()
        model = write_case(name, beats)
        stim = sum(beat is not SEGMENT_END for beat in beats)
        out = sum(beat is not SEGMENT_END for beat in model.out)
        rpt = sum(beat is not SEGMENT_END for beat in model.rpt)
        print("%-13s %6d stim beats %6d output beats %4d report beats %3d slots"
              % (name, stim, out, rpt, len(model.slots)))


if __name__ == "__main__":
    main(sys.argv[1:])
