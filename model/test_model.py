#!/usr/bin/env python3
# =============================================================================
# test_model.py       Checks of the reference model
# =============================================================================

import math
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import tfo_model as model
from channel import SYMBOL_TIME_S, SUBCARRIER_SPACING_HZ, SlotSpec, UserSpec, slot_beats, synthesize
from tfo_model import SEGMENT_END

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


# =============================================================================
# Helpers
# =============================================================================

def direct_gold(c_init, start, count):
    """c(n) written out as in 3GPP TS 38.211, section 5.2.1."""
    nc = 1600
    length = nc + start + count
    x1 = [0] * (length + 31)
    x2 = [0] * (length + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(length):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    bits = [x1[n + nc] ^ x2[n + nc] for n in range(start, start + count)]
    return bits, x1, x2


def signed_degrees(angle, bits):
    return model.wrap(angle, bits) * 360.0 / (1 << bits)


def angle_error(measured, reference, bits):
    return (measured - reference + (1 << (bits - 1))) % (1 << bits) - (1 << (bits - 1))


def run_slot(spec):
    packet, pass1, pass2 = slot_beats(spec)
    return model.run_beats(packet + pass1 + pass2)


# =============================================================================
# DMRS sequence
# =============================================================================

def test_gold_sequence():
    for slot, symbol, n_id, n_scid, n_start, nprb in ((0, 2, 0, 0, 0, 4), (7, 11, 517, 1, 133, 6),
                                                      (159, 13, 65535, 1, 4095, 2)):
        c_init = model.gold_c_init(slot, symbol, n_id, n_scid)
        reference, _, _ = direct_gold(c_init, 12 * n_start, 12 * nprb)
        assert list(model.gold_bits(c_init, 12 * n_start, 12 * nprb)) == reference, (slot, n_start)
    assert model.gold_c_init(1, 2, 3, 1) == ((1 << 17) * 17 * 7 + 7) % (1 << 31)


def test_gold_seek():
    c_init = model.gold_c_init(3, 4, 1234, 0)
    for n_start in (0, 1, 27, 4095):
        steps = 1600 + 12 * n_start
        _, x1, x2 = direct_gold(c_init, 12 * n_start, 1)
        expected = (sum(x1[steps + i] << i for i in range(31)), sum(x2[steps + i] << i for i in range(31)))
        assert model.gold_seek(c_init, steps) == expected, n_start


# =============================================================================
# Constants
# =============================================================================

def test_constants():
    angles = tuple(round(math.atan(2.0 ** -i) * (1 << 20) / (2 * math.pi)) for i in range(16))
    assert model.CORDIC_ANGLES == angles
    assert model.ROTATOR_GAIN == round((1 << 15) / 1.6467602581)
    assert model.FILTER_RECIPROCAL[1:] == tuple(round((1 << 24) / d) for d in range(1, 14))


# =============================================================================
# CORDICs
# =============================================================================

def test_vectoring():
    rng = np.random.default_rng(11)
    # bound in 20-bit units per input magnitude
    for low, high, bound in ((1 << 12, 1 << 16, 160), (1 << 16, 1 << 35, 12)):
        for _ in range(4000):
            magnitude = int(rng.integers(low, high))
            angle = rng.uniform(0, 2 * math.pi)
            i_in = int(round(magnitude * math.cos(angle)))
            q_in = int(round(magnitude * math.sin(angle)))
            theta20, theta16 = model.vec_angle(i_in, q_in)
            reference = math.atan2(q_in, i_in) * (1 << 20) / (2 * math.pi)
            assert abs(angle_error(theta20, reference, 20)) <= bound, (i_in, q_in, theta20, reference)
            assert theta16 == ((theta20 + 8) >> 4) % (1 << 16)

    # axes, extremes and the zero vector
    assert model.vec_angle(0, 0) == (0, 0)
    for i_in, q_in in ((-(1 << 35), 0), (0, 1 << 20), (0, -(1 << 35)), ((1 << 35) - 1, (1 << 35) - 1), (-(1 << 35), -(1 << 35)),
                       (-(1 << 35), (1 << 35) - 1), (1 << 16, 0), (-(1 << 16), -(1 << 16))):
        reference = math.atan2(q_in, i_in) * (1 << 20) / (2 * math.pi)
        assert abs(angle_error(model.vec_angle(i_in, q_in)[0], reference, 20)) <= 12, (i_in, q_in)


def test_rotation():
    rng = np.random.default_rng(12)
    count = 200000
    y_i = rng.integers(-23170, 23171, count)
    y_q = rng.integers(-23170, 23171, count)
    phi = rng.integers(0, 1 << 16, count)
    o_i, o_q = model.rotate(y_i, y_q, phi)
    reference = (y_i + 1j * y_q) * np.exp(2j * np.pi * phi / (1 << 16))
    error = np.concatenate([o_i - reference.real, o_q - reference.imag])
    assert np.abs(error).max() <= 3.0, np.abs(error).max()
    assert np.sqrt(np.mean(error ** 2)) <= 1.0
    assert abs(error.mean()) <= 0.1
    gain = np.sum(o_i * reference.real + o_q * reference.imag) / np.sum(np.abs(reference) ** 2)
    assert abs(gain - 1.0) < 1e-4, gain

    # scalar form and the quadrant boundaries
    for phi16 in (0, 0x3FFF, 0x4000, 0x7FFF, 0x8000, 0xBFFF, 0xC000, 0xFFFF):
        o_i, o_q = model.rotate(10000, -7000, phi16)
        ideal = complex(10000, -7000) * np.exp(2j * np.pi * phi16 / (1 << 16))
        assert abs(o_i - ideal.real) <= 3 and abs(o_q - ideal.imag) <= 3, phi16


def test_saturation():
    # (30000, 30000) turned by -45 degrees is (42426, 0)
    for phi16 in range(0xE000 - 512, 0xE000 + 513, 64):
        o_i, o_q = model.rotate(30000, 30000, phi16)
        assert o_i == 32767, (phi16, o_i)
        ideal = complex(30000, 30000) * np.exp(2j * np.pi * phi16 / (1 << 16))
        assert abs(o_q - ideal.imag) <= 3, (phi16, o_q)
    # (-30000, -30000) and (30000, -30000) turned by -45 degrees clamp at the bottom
    for phi16 in range(0xE000 - 512, 0xE000 + 513, 64):
        assert model.rotate(-30000, -30000, phi16)[0] == -32768, phi16
        assert model.rotate(30000, -30000, phi16)[1] == -32768, phi16
    assert model.rotate(-32768, -32768, 0) == (-32768, -32766)
    assert model.rotate(-32768, -32768, 0x8000) == (32767, 32767)


# =============================================================================
# CFO filter
# =============================================================================

def test_filter_edge():
    rng = np.random.default_rng(13)
    weight = 3
    for d in (1, 5, 9):
        # inter-symbol angle of 173 degrees with 15 degrees rms noise
        step = 173.0 / d
        valid, f = False, 0
        errors = []
        for slot in range(300):
            measured = (d * step + rng.normal(0, 15.0)) / 360.0
            theta_x16 = int(round(measured * (1 << 16))) % (1 << 16)
            valid, f, _ = model.filter_update(valid, f, theta_x16, d, weight)
            if slot >= 100:
                errors.append(signed_degrees(f, 24) - step)
        errors = (np.array(errors) * d + 180.0) % 360.0 - 180.0
        assert abs(errors.mean()) < 1.5, (d, errors.mean())
        assert np.sqrt(np.mean(errors ** 2)) < 6.0, (d, np.sqrt(np.mean(errors ** 2)))


def test_filter_rules():
    # load, silent hold, restart and one update written out by hand
    assert model.filter_update(False, 0, 0x1000, 4, 2) == (True, model.rnd(0x1000 * 4194304, 16), True)
    assert model.filter_update(True, 12345, 0x1000, 4, 2, silent=True) == (True, 12345, False)
    assert model.filter_update(True, 12345, 0x1000, 4, 2, silent=True, restart=True) == (False, 12345, False)
    error = model.wrap(0x1000 * 256 - 4 * 12345, 24)
    expected = model.wrap(12345 + model.rnd(error * 4194304, 26), 24)
    assert model.filter_update(True, 12345, 0x1000, 4, 2) == (True, expected, False)


# =============================================================================
# Partition arithmetic against a beat-by-beat form
# =============================================================================

def scalar_partition_words(header, users, beats):
    """Section 6 of the partition, one beat and one lane at a time."""
    carrier_size = 12 * header.nprb
    bits = [direct_gold(model.gold_c_init(header.slot, symbol, header.n_id, header.n_scid),
                        12 * header.n_start, carrier_size)[0] for symbol in (header.l0, header.l1)]
    accumulators = {}
    prb_store = {}
    for partition in range(4):
        partial = previous = prb_sum = None
        for index, (data, _, _) in enumerate(beats):
            symbol, rest = divmod(index, 2 * carrier_size)
            subcarrier, half = divmod(rest, 2)
            u = model.user_at(users, subcarrier)
            if u is None:
                continue
            user = users[u]
            first = 12 * user.first_prb
            last = 12 * (user.first_prb + user.prb_count) - 1
            shift_lag = 6 + math.ceil(math.log2(user.prb_count))
            shift_x = shift_lag - 6
            if subcarrier == first and half == 0:
                partial = {s: [0, 0, 0, 0] for s in range(4)}
                previous = {}
            if subcarrier % 12 == 0 and half == 0:
                prb_sum = {s: [0, 0] for s in range(4)}
            for lane in range(2):
                stream = 2 * half + lane
                slot = 2 * partition + lane
                word = (data >> (32 * slot)) & 0xFFFFFFFF
                y_i = model.wrap(word & 0xFFFF, 16)
                y_q = model.wrap(word >> 16, 16)
                if subcarrier % 2 == 0:
                    a = 1 - 2 * bits[symbol][subcarrier]
                    b = 1 - 2 * bits[symbol][subcarrier + 1]
                    z = (a * y_i + b * y_q, a * y_q - b * y_i)
                    if stream in previous:
                        old = previous[stream]
                        partial[stream][0] += model.rnd(z[0] * old[0] + z[1] * old[1], shift_lag)
                        partial[stream][1] += model.rnd(z[1] * old[0] - z[0] * old[1], shift_lag)
                    previous[stream] = z
                    prb_sum[stream][0] += z[0]
                    prb_sum[stream][1] += z[1]
            if subcarrier % 12 == 11 and half == 1:
                prb = subcarrier // 12
                for stream in range(4):
                    s_i, s_q = (model.rnd(value, 4) for value in prb_sum[stream])
                    if symbol == 0:
                        prb_store[partition, prb, stream] = (s_i, s_q)
                    else:
                        o_i, o_q = prb_store[partition, prb, stream]
                        partial[stream][2] += model.rnd(s_i * o_i + s_q * o_q, shift_x)
                        partial[stream][3] += model.rnd(s_q * o_i - s_i * o_q, shift_x)
            if subcarrier == last and half == 1:
                for stream in range(4):
                    old = accumulators.get((partition, u, stream), [0, 0, 0, 0])
                    accumulators[partition, u, stream] = [model.wrap(o + p, 32)
                                                          for o, p in zip(old, partial[stream])]
    return [[[tuple(accumulators.get((p, u, s), [0, 0, 0, 0])) for s in range(4)]
             for u in range(len(users))] for p in range(4)]


def test_partition_words():
    users = [UserSpec(1, 0, 1, to_ns=100, cfo_hz=300), UserSpec(2, 1, 3, amplitude=9000, to_ns=-500),
             UserSpec(3, 5, 2, amplitude=20000, cfo_hz=-800)]
    spec = SlotSpec(nprb=8, users=users, slot=5, n_id=99, n_scid=1, l0=1, l1=12, n_start=11,
                    noise=3000, seed=21)
    header = spec.header()
    entries = [user.entry() for user in users]
    _, pass1, _ = slot_beats(spec)
    beats = [(beat.data, beat.sop, beat.eop) for beat in pass1]
    # full pass, cut inside the l1 symbol, cut inside the l0 symbol
    for processed in (len(beats), 2 * 96 + 2 * 40 + 1, 2 * 13):
        words, tags = model.pass1_partition(header, entries, beats[:processed])
        assert words == scalar_partition_words(header, entries, beats[:processed]), processed
        assert len(tags) == processed


# =============================================================================
# Slot estimates
# =============================================================================

def estimates(spec, record):
    theta_l = model.wrap(record["theta_l20"], 20) * 2 * math.pi / (1 << 20)
    theta_x = model.wrap(record["theta_x20"], 20) * 2 * math.pi / (1 << 20)
    to_ns = -theta_l / (2 * math.pi * 2 * SUBCARRIER_SPACING_HZ) * 1e9
    cfo_hz = theta_x / (2 * math.pi * (spec.l1 - spec.l0) * SYMBOL_TIME_S)
    return to_ns, cfo_hz


def test_clean_slot():
    users = [UserSpec(1, 0, 2, to_ns=150, cfo_hz=300), UserSpec(2, 2, 4, to_ns=-200, cfo_hz=-500),
             UserSpec(3, 7, 1, to_ns=50, cfo_hz=900), UserSpec(4, 8, 8, amplitude=2500, to_ns=400, cfo_hz=120)]
    spec = SlotSpec(nprb=16, users=users, n_id=517, n_start=3, noise=30, seed=31)
    result = run_slot(spec)
    for user, record in zip(users, result.slots[0]["records"]):
        to_ns, cfo_hz = estimates(spec, record)
        assert abs(to_ns - user.to_ns) < 10.0, (user.ue, to_ns)
        assert abs(cfo_hz - user.cfo_hz) < 10.0, (user.ue, cfo_hz)
        assert record["loaded"] and record["valid"] and not record["silent"]

    # the corrected DMRS keeps no slope over subcarriers and no turn between the symbols
    carrier_size = 12 * spec.nprb
    outputs = [beat[0] for beat in result.out if beat is not SEGMENT_END]
    res = model.beats_to_res(outputs).reshape(14, carrier_size, 2, 8, 2)
    grid = (res[..., 0] + 1j * res[..., 1]).reshape(14, carrier_size, 16)
    header = spec.header()
    for user in users:
        ks = np.arange(12 * user.first_prb, 12 * (user.first_prb + user.prb_count), 2)
        despread = []
        for symbol in (spec.l0, spec.l1):
            bits = model.dmrs_bits(header, symbol).astype(np.float64)
            pilot = (1 - 2 * bits[ks]) + 1j * (1 - 2 * bits[ks + 1])
            despread.append(grid[symbol, ks] * np.conj(pilot)[:, None])
        slope = np.angle(np.sum(despread[0][1:] * np.conj(despread[0][:-1]))) * 180 / np.pi
        turn = np.angle(np.sum(despread[1] * np.conj(despread[0]))) * 180 / np.pi
        assert abs(slope) < 0.5 and abs(turn) < 0.5, (user.ue, slope, turn)


def test_rounding_bias():
    # Without noise every lag product of a zero-TO user has Q = 0 exactly, so
    # a little noise is needed to show a bias of the rounding.
    users = [UserSpec(1, 0, 32, amplitude=64, to_ns=0, cfo_hz=0)]
    spec = SlotSpec(nprb=32, users=users, n_id=9, noise=4, seed=41)
    record = run_slot(spec).slots[0]["records"][0]
    assert abs(signed_degrees(record["theta_l20"], 20)) < 0.5, signed_degrees(record["theta_l20"], 20)
    assert abs(signed_degrees(record["theta_x20"], 20)) < 0.5, signed_degrees(record["theta_x20"], 20)


# =============================================================================
# Sequencer outcomes
# =============================================================================

def test_sequencer():
    spec = SlotSpec(nprb=1, users=[UserSpec(5, 0, 1, to_ns=100)], seed=51)
    packet, pass1, pass2 = slot_beats(spec)
    outputs = lambda result: [beat for beat in result.out if beat is not SEGMENT_END]

    # a good slot: 28N output beats and one report record
    result = model.run_beats(packet + pass1 + pass2)
    assert len(outputs(result)) == len(pass2) and len(result.rpt) == 2

    # refused packets and pass beats without a packet leave no trace
    header = model.decode_header(packet[0].data)
    bad_headers = [[packet[0]._replace(data=model.encode_header(header._replace(**change)))] + packet[1:]
                   for change in (dict(l1=header.l0), dict(nprb=513), dict(user_count=65))]
    overlap = SlotSpec(nprb=2, users=[UserSpec(5, 0, 2), UserSpec(6, 1, 1)], seed=52)
    for beats in ([bad + pass1 + pass2 for bad in bad_headers]
                  + [slot_beats(overlap)[0] + pass1 + pass2, pass1 + pass2, packet[:1] + pass1 + pass2]):
        result = model.run_beats(beats)
        assert not outputs(result) and not result.rpt

    # long and short pass 1 set the pass error, a long pass 2 runs on with phase 0
    long_pass1 = pass1[:-1] + [pass1[-1]._replace(eop=0), pass1[0]._replace(sop=0, eop=1)]
    short_pass1 = pass1[:10] + [pass1[10]._replace(eop=1)]
    for beats, error in ((pass1, 0), (long_pass1, 1), (short_pass1, 1)):
        result = model.run_beats(packet + beats + pass2)
        assert (result.rpt[0][0] >> 51) & 1 == error
        assert len(outputs(result)) == len(pass2)
    extra = pass2[5]._replace(sop=0, eop=1)
    result = model.run_beats(packet + pass1 + pass2[:-1] + [pass2[-1]._replace(eop=0), extra])
    assert outputs(result)[-1][0] == model.correct_pass2(spec.header(), [], [], [extra])[0][0]

    # core reset between segments clears the history valid bits
    result = model.run_beats(packet + pass1 + pass2 + [SEGMENT_END] + packet + pass1 + pass2)
    assert [(beat[0] >> 49) & 1 for beat in result.rpt[0:1] + result.rpt[3:4]] == [1, 1]
    result = model.run_beats(packet + pass1 + pass2 + packet + pass1 + pass2)
    assert [(beat[0] >> 49) & 1 for beat in result.rpt[0:1] + result.rpt[2:3]] == [1, 0]


def test_cut_user():
    # A reuse header that ends the carrier inside the last kept user
    users = [UserSpec(7, 0, 1, to_ns=100, cfo_hz=300), UserSpec(8, 2, 3, to_ns=-200, cfo_hz=-400)]
    full = SlotSpec(nprb=5, users=users, n_id=12, seed=61)
    cut = SlotSpec(nprb=3, users=[users[0], UserSpec(8, 2, 1, to_ns=-200, cfo_hz=-400)], n_id=12,
                   reuse=1, seed=62)
    grids = [synthesize(full), synthesize(cut)]
    beats = sum(slot_beats(full, grids[0]), []) + sum(slot_beats(cut, grids[1]), [])
    result = model.run_beats(beats)
    masks = [beat[1] for beat in result.rpt]
    assert masks[:6] == [model.REPORT_MASK_BEAT0, model.REPORT_MASK_BEAT1] * 3
    assert masks[6:] == [0, 0] and [beat[2] for beat in result.rpt[6:]] == [0, 1]
    assert [record["specified"] for record in result.slots[1]["records"]] == [True, False]

    # the user inside the carrier reports as if the cut user were not in the table
    alone = [replace(full, users=users[:1]), replace(cut, users=users[:1])]
    reference = model.run_beats(sum(slot_beats(alone[0], grids[0]), []) + sum(slot_beats(alone[1], grids[1]), []))
    assert result.rpt[4:6] == reference.rpt[2:4]

    # a zero RE stays zero at every phase, whatever the cut user's phase
    phases = np.arange(1 << 16)
    o_i, o_q = model.rotate(np.zeros_like(phases), np.zeros_like(phases), phases)
    assert not o_i.any() and not o_q.any()


# =============================================================================
# Committed vectors
# =============================================================================

def test_vector_files():
    names = sorted(path.name for path in CASES_DIR.iterdir() if path.is_dir())
    assert len(names) == 12, names
    for name in names:
        folder = CASES_DIR / name
        for file_name in ("stim.hex", "out.hex", "rpt.hex"):
            with open(folder / file_name) as handle:
                assert handle.readline().rstrip("\n") == model.GENERATED_NOTE, (name, file_name)
        result = model.run_stim_file(folder / "stim.hex")
        assert model.read_hex(folder / "out.hex") == [int(model.out_line(beat), 16) for beat in result.out], name
        assert model.read_hex(folder / "rpt.hex") == [int(model.rpt_line(beat), 16) for beat in result.rpt], name


# =============================================================================
# Runner
# =============================================================================

def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %-22s %s: %s" % (name, type(error).__name__, error))
        else:
            passed += 1
            print("PASS %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
