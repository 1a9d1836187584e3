# =============================================================================
# channel.py          PUSCH slot stimulus for the reference model
# =============================================================================

from dataclasses import dataclass, field as dataclass_field

import numpy as np

from tfo_model import (Beat, Entry, Header, KIND_CONFIG, KIND_PASS1, KIND_PASS2, SYMBOLS,
                       STREAMS, dmrs_bits, encode_entry, encode_header, res_to_beats)


# =============================================================================
# Numerology
# =============================================================================

SUBCARRIER_SPACING_HZ = 30e3
SYMBOL_TIME_S = 0.5e-3 / SYMBOLS


def to_slope_rad(to_ns):
    """Phase per subcarrier of a timing offset."""
    return -2 * np.pi * SUBCARRIER_SPACING_HZ * to_ns * 1e-9


def cfo_step_rad(cfo_hz):
    """Phase per symbol of a carrier frequency offset."""
    return 2 * np.pi * cfo_hz * SYMBOL_TIME_S


# =============================================================================
# Slot description
# =============================================================================

@dataclass
class UserSpec:
    ue: int
    first_prb: int
    prb_count: int
    restart: int = 0
    amplitude: float = 4000.0
    to_ns: float = 0.0
    cfo_hz: float = 0.0

    def entry(self):
        return Entry(self.ue, self.first_prb, self.prb_count, self.restart)


@dataclass
class SlotSpec:
    nprb: int
    users: list = dataclass_field(default_factory=list)
    carrier: int = 0
    slot: int = 0
    n_id: int = 0
    n_scid: int = 0
    l0: int = 2
    l1: int = 11
    n_start: int = 0
    weight: int = 2
    mag_floor: int = 1 << 16
    reuse: int = 0
    air_load: int = 0
    air_slot: int = 0
    noise: float = 100.0
    seed: int = 1

    def header(self, user_count=None):
        if user_count is None:
            user_count = 0 if self.reuse else len(self.users)
        return Header(carrier=self.carrier, reuse=self.reuse, air_load=self.air_load,
                      weight=self.weight, slot=self.slot, n_id=self.n_id, n_scid=self.n_scid,
                      l0=self.l0, l1=self.l1, n_start=self.n_start, nprb=self.nprb,
                      user_count=user_count, mag_floor=self.mag_floor, air_slot=self.air_slot)


# =============================================================================
# Configuration packet
# =============================================================================

def config_packet(header, entries):
    """Header beat and entry beats, in_eop on the last."""
    beats = [encode_header(header)]
    for start in range(0, len(entries), 4):
        word = 0
        for n, entry in enumerate(entries[start:start + 4]):
            word |= encode_entry(entry) << (64 * n)
        beats.append(word)
    last = len(beats) - 1
    return [Beat(data, KIND_CONFIG, int(n == 0), int(n == last), 0) for n, data in enumerate(beats)]


# =============================================================================
# Resource grid
# =============================================================================

def qpsk(rng, shape):
    bits = rng.integers(0, 2, size=shape + (2,))
    return ((1 - 2 * bits[..., 0]) + 1j * (1 - 2 * bits[..., 1])) / np.sqrt(2)


def synthesize(spec, header=None):
    """Received grid of a slot, int16 [symbol, subcarrier, stream, I/Q].

    Each user has a flat channel per stream, a timing offset as a phase ramp
    over subcarriers and a CFO as a phase ramp over symbols. The DMRS symbols
    carry the Gold sequence on even subcarriers and QPSK data on odd ones; the
    other symbols carry QPSK data. Gaussian noise covers the whole carrier.
    """
    if header is None:
        header = spec.header()
    rng = np.random.default_rng(spec.seed)
    carrier_size = 12 * spec.nprb
    grid = np.zeros((SYMBOLS, carrier_size, STREAMS), dtype=np.complex128)
    pilots = {}
    for symbol in (spec.l0, spec.l1):
        bits = dmrs_bits(header, symbol).astype(np.float64)
        pilots[symbol] = ((1 - 2 * bits[0::2]) + 1j * (1 - 2 * bits[1::2])) / np.sqrt(2)

    for user in spec.users:
        start = 12 * user.first_prb
        end = 12 * (user.first_prb + user.prb_count)
        gain = rng.uniform(0.7, 1.0, STREAMS) * np.exp(2j * np.pi * rng.uniform(0, 1, STREAMS))
        symbols = qpsk(rng, (SYMBOLS, end - start))
        for symbol, pilot in pilots.items():
            symbols[symbol, 0::2] = pilot[start // 2:end // 2]
        k = np.arange(start, end)
        ramp = (cfo_step_rad(user.cfo_hz) * np.arange(SYMBOLS)[:, None]
                + to_slope_rad(user.to_ns) * k[None, :])
        signal = user.amplitude * symbols * np.exp(1j * ramp)
        grid[:, start:end, :] = signal[:, :, None] * gain[None, None, :]

    samples = np.stack([grid.real, grid.imag], axis=-1)
    if spec.noise:
        samples = samples + spec.noise * rng.standard_normal(samples.shape)
    return np.clip(np.rint(samples), -32768, 32767).astype(np.int16)


# =============================================================================
# Passes
# =============================================================================

def pass_beats(grid, symbols, kind):
    """Beats of the listed symbols: subcarrier by subcarrier, h = 0 then 1."""
    carrier_size = grid.shape[1]
    res = grid[list(symbols)].reshape(len(symbols) * carrier_size * 2, 8, 2)
    datas = res_to_beats(res)
    last = len(datas) - 1
    return [Beat(data, kind, int(n == 0), int(n == last), 0) for n, data in enumerate(datas)]


def slot_beats(spec, grid=None, pass2_grid=None):
    """Packet, pass 1 and pass 2 of a slot, as three lists of beats."""
    header = spec.header()
    entries = [] if spec.reuse else [user.entry() for user in spec.users]
    if grid is None:
        grid = synthesize(spec, header)
    if pass2_grid is None:
        pass2_grid = grid
    return (config_packet(header, entries),
            pass_beats(grid, (spec.l0, spec.l1), KIND_PASS1),
            pass_beats(pass2_grid, range(SYMBOLS), KIND_PASS2))


def with_gaps(beats, rng, probability, longest):
    """Copy of beats with random idle cycles before some of them."""
    result = []
    for beat in beats:
        if rng.random() < probability:
            beat = beat._replace(gap=int(rng.integers(1, longest + 1)))
        result.append(beat)
    return result
