"""Test signals: 20 MHz subchannel streams of OFDM PPDUs with noise."""

import numpy as np

import tables

SAMPLE_RATE = 20e6
FFT_SIZE = 64
SYMBOL_SAMPLES = 80
STREAMS = 64

# L-STF tones on subcarriers -26..26, before the sqrt(13/6) scale
STF_SEQUENCE = (
    0, 0, 1 + 1j, 0, 0, 0, -1 - 1j, 0, 0, 0, 1 + 1j, 0, 0, 0, -1 - 1j, 0, 0, 0, -1 - 1j, 0, 0, 0,
    1 + 1j, 0, 0, 0, 0, 0, 0, 0, -1 - 1j, 0, 0, 0, -1 - 1j, 0, 0, 0, 1 + 1j, 0, 0, 0, 1 + 1j, 0, 0,
    0, 1 + 1j, 0, 0, 0, 1 + 1j, 0, 0,
)

USED_TONES = [k for k in range(-26, 27) if k != 0]

# Fields after L-SIG, in 4 us symbols, with the later short training field marked
PPDU_LAYOUTS = {
    "non_ht": [],
    "ht": [("ht_sig", 2), ("ht_stf", 1), ("ht_ltf", 1)],
    "vht": [("vht_sig_a", 2), ("vht_stf", 1), ("vht_ltf", 1), ("vht_sig_b", 1)],
    "he": [("rl_sig", 1), ("he_sig_a", 2), ("he_stf", 1), ("he_ltf", 2)],
    "he_tb": [("rl_sig", 1), ("he_sig_a", 2), ("he_stf", 2), ("he_ltf", 2)],
    "eht": [("rl_sig", 1), ("u_sig", 2), ("eht_sig", 1), ("eht_stf", 1), ("eht_ltf", 1)],
}

LATER_STF = ("ht_stf", "vht_stf", "he_stf", "eht_stf")


def symbol_from_tones(tones):
    """64-sample time-domain symbol from {subcarrier: value}, unit power for 52 unit tones."""
    spectrum = np.zeros(FFT_SIZE, dtype=complex)
    for k, value in tones.items():
        spectrum[k % FFT_SIZE] = value
    return np.fft.ifft(spectrum) * FFT_SIZE / np.sqrt(52)


def legacy_stf():
    scale = np.sqrt(13 / 6)
    tones = {k - 26: scale * v for k, v in enumerate(STF_SEQUENCE) if v}
    period = symbol_from_tones(tones)
    return np.tile(period, 3)[:160]


def legacy_ltf():
    tones = {k - 26: v for k, v in enumerate(tables.LTF_SEQUENCE) if v}
    symbol = symbol_from_tones(tones)
    return np.concatenate([symbol[32:], symbol, symbol])


def data_symbol(rng):
    bits = rng.integers(0, 2, size=(len(USED_TONES), 2))
    values = ((2 * bits[:, 0] - 1) + 1j * (2 * bits[:, 1] - 1)) / np.sqrt(2)
    symbol = symbol_from_tones(dict(zip(USED_TONES, values)))
    return np.concatenate([symbol[-16:], symbol])


def later_stf(rng, samples):
    """A 16-sample periodic training field (tones at multiples of 4) of the given length."""
    positions = [k for k in range(-28, 29, 4) if k != 0]
    bits = rng.integers(0, 2, size=(len(positions), 2))
    values = ((2 * bits[:, 0] - 1) + 1j * (2 * bits[:, 1] - 1)) * np.sqrt(52 / (2 * len(positions)))
    period = symbol_from_tones(dict(zip(positions, values)))
    return np.tile(period, samples // 16 + 1)[:samples]


def ppdu(kind, rng, data_symbols=1):
    """One subchannel's PPDU at unit power and the start sample of each field."""
    fields = [("l_stf", legacy_stf()), ("l_ltf", legacy_ltf()), ("l_sig", data_symbol(rng))]
    for name, symbols in PPDU_LAYOUTS[kind]:
        if name in LATER_STF:
            fields.append((name, later_stf(rng, SYMBOL_SAMPLES * symbols)))
        else:
            fields.append((name, np.concatenate([data_symbol(rng) for _ in range(symbols)])))
    for _ in range(data_symbols):
        fields.append(("data", data_symbol(rng)))

    starts = {}
    position = 0
    for name, samples in fields:
        starts.setdefault(name, position)
        position += len(samples)
    return np.concatenate([samples for _, samples in fields]), starts


class Scene:
    """Complex baseband of every stream over a number of frames (two samples each)."""

    def __init__(self, frames, seed):
        self.frames = frames
        self.rng = np.random.default_rng(seed)
        self.samples = np.zeros((STREAMS, 2 * frames), dtype=complex)
        self.ppdus = []

    def add_ppdu(self, start_frame, subchannels, kind, amplitude, cfo_hz, chains=(0, 1, 2, 3),
                 data_symbols=1, start_offset=0, subchannel_delay=None, length=None):
        """Add a PPDU at `amplitude` (RMS, 16-bit units) on the chains of each subchannel.

        `start_offset` moves the start by samples within the frame,
        `subchannel_delay` maps a subchannel to extra delay in samples, and
        `length` cuts the PPDU short after that many samples.
        """
        start = 2 * start_frame + start_offset
        span = 0
        starts = None
        for k in subchannels:
            waveform, starts = ppdu(kind, self.rng, data_symbols)
            waveform = waveform[:length]
            delay = (subchannel_delay or {}).get(k, 0)
            begin = start + delay
            end = min(begin + len(waveform), self.samples.shape[1])
            count = end - begin
            time = np.arange(begin, end)
            rotation = np.exp(2j * np.pi * cfo_hz * time / SAMPLE_RATE)
            for c in chains:
                gain = self.rng.uniform(0.6, 1.2) * np.exp(2j * np.pi * self.rng.uniform())
                self.samples[16 * c + k, begin:end] += (
                    amplitude * gain * waveform[:count] * rotation)
            span = max(span, len(waveform) + delay)
        record = {"kind": kind, "start_sample": start, "length": span,
                  "end_frame": (start + span + 1) // 2, "subchannels": tuple(subchannels),
                  "cfo_hz": cfo_hz, "fields": {name: start + s for name, s in starts.items()}}
        self.ppdus.append(record)
        return record

    def add_noise(self, std, streams=range(STREAMS), first_frame=0, last_frame=None):
        """Complex white noise with `std` per component (16-bit units)."""
        last_frame = self.frames if last_frame is None else last_frame
        span = slice(2 * first_frame, 2 * last_frame)
        for s in streams:
            count = 2 * (last_frame - first_frame)
            noise = self.rng.normal(0.0, std, size=(2, count))
            self.samples[s, span] += noise[0] + 1j * noise[1]

    def silence(self, streams, first_frame=0, last_frame=None):
        last_frame = self.frames if last_frame is None else last_frame
        for s in streams:
            self.samples[s, 2 * first_frame:2 * last_frame] = 0

    def quantized(self):
        """Integer I and Q, rounded and clipped to 16 bits."""
        real = np.clip(np.round(self.samples.real), -32768, 32767).astype(np.int64)
        imag = np.clip(np.round(self.samples.imag), -32768, 32767).astype(np.int64)
        return real, imag

    def pair(self, stream, frame, quantized):
        real, imag = quantized
        n = 2 * frame
        return (int(real[stream, n]), int(imag[stream, n]),
                int(real[stream, n + 1]), int(imag[stream, n + 1]))
