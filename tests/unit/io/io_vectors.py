#!/usr/bin/env python3
# =============================================================================
# io_vectors.py  Stimulus and expected results of the io unit tests
# =============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..', 'model'))
import qru_model as model  # noqa: E402

INGRESS_FLAGS = (1 << model.FLAG_NO_COLUMN) | (1 << model.FLAG_PKT_ERROR) \
    | (1 << model.FLAG_COL_DROPPED) | (1 << model.FLAG_COL_DISCARD)


# =============================================================================
# Packets
# =============================================================================

def word(rng):
    return rng.getrandbits(128)


def factor_packet(rng, tone):
    return [(0, 0, (rng.getrandbits(116) << 12) | tone)] + [(0, 0, word(rng)) for _ in range(98)]


def column_packet(rng, tone):
    return [(1, 0, (rng.getrandbits(116) << 12) | tone)] + [(1, 0, word(rng)) for _ in range(4)]


def config_packet(m, n, t, first=0, last=4095):
    return [(2, 0, model.config_word(m, n, t, first, last))]


def close(packet):
    beats = [list(beat) for beat in packet]
    beats[-1][1] = 1
    return [tuple(beat) for beat in beats]


def random_config(rng):
    m = rng.randint(2, 16)
    n = rng.randint(0, m - 1)
    t = rng.randint(0, n)
    return config_packet(m, n, t)


# =============================================================================
# Streams
# =============================================================================

def stream_rules(rng):
    """Basic traffic, drop, hold, discard, range and duplicate columns."""
    beats = []

    # Columns a few tones ahead of their factors
    beats += close(config_packet(16, 0, 0))
    for tone in range(4):
        beats += close(column_packet(rng, tone))
    for tone in range(4, 16):
        if tone % 5 == 0:
            beats += close(random_config(rng))
        beats += close(column_packet(rng, tone))
        beats += close(factor_packet(rng, tone - 4))
    for tone in range(12, 16):
        beats += close(factor_packet(rng, tone))

    # C(100)..C(132) ahead of F(100): C(132) dropped, then the column k+32 right after factor k
    beats += close(config_packet(8, 3, 1))
    for tone in range(100, 133):
        beats += close(column_packet(rng, tone))
    for tone in range(100, 108):
        beats += close(factor_packet(rng, tone))
        beats += close(column_packet(rng, tone + 33))
    for tone in range(108, 141):
        beats += close(factor_packet(rng, tone))

    # Oldest match, older awaiting columns discarded, no match passes through
    for tone in (200, 201, 202, 203, 202, 204):
        beats += close(column_packet(rng, tone))
    beats += close(factor_packet(rng, 202))
    beats += close(factor_packet(rng, 200))
    beats += close(factor_packet(rng, 202))
    beats += close(factor_packet(rng, 204))

    # Range
    beats += close(config_packet(5, 4, 0, 300, 310))
    for tone in (299, 300, 310, 311):
        beats += close(column_packet(rng, tone))
    for tone in (299, 300, 310, 311):
        beats += close(factor_packet(rng, tone))
    return beats


def stream_malformed(rng):
    """Every malformed case of the interface specification, among good tones."""
    beats = []
    beats += close(config_packet(6, 5, 2))
    beats += close(column_packet(rng, 1))
    beats += close(factor_packet(rng, 1))

    # Reserved type
    beats += close([(3, 0, word(rng)) for _ in range(3)])
    beats += close(column_packet(rng, 2))
    beats += close(factor_packet(rng, 2))

    # Early tlast: factor, column, and a column of one beat
    beats += close(factor_packet(rng, 3)[:50])
    beats += close(column_packet(rng, 3)[:3])
    beats += close(column_packet(rng, 3)[:1])
    beats += close(column_packet(rng, 3))
    beats += close(factor_packet(rng, 3))

    # No tlast on the last beat
    beats += close(column_packet(rng, 4) + [(1, 0, word(rng)) for _ in range(2)])
    beats += close(factor_packet(rng, 4) + [(0, 0, word(rng))])
    beats += close(config_packet(6, 5, 2) + [(2, 0, word(rng))])
    beats += close(column_packet(rng, 4))
    beats += close(factor_packet(rng, 4))

    # Type change within a packet
    packet = column_packet(rng, 5)
    packet[2] = (0, 0, packet[2][2])
    beats += close(packet)
    packet = factor_packet(rng, 5)
    packet[70] = (1, 0, packet[70][2])
    beats += close(packet)
    beats += close(column_packet(rng, 5))
    beats += close(factor_packet(rng, 5))

    # Configuration out of range, then a good one
    for fields in ((1, 0, 0, 0, 10), (17, 0, 0, 0, 10), (8, 8, 0, 0, 10), (8, 4, 5, 0, 10),
                   (8, 4, 2, 11, 10)):
        beats += close(config_packet(*fields))
    beats += close(column_packet(rng, 6))
    beats += close(factor_packet(rng, 6))
    beats += close(config_packet(4, 3, 0, 0, 100))

    # Factor 10 malformed, then 11 and 12: only tone 10 is lost
    for tone in (10, 11, 12):
        beats += close(column_packet(rng, tone))
    beats += close(factor_packet(rng, 10)[:98])
    beats += close(factor_packet(rng, 11))
    beats += close(factor_packet(rng, 12))

    # A malformed column while 32 await: PKT_ERROR only
    beats += close(config_packet(3, 1, 1))
    for tone in range(400, 432):
        beats += close(column_packet(rng, tone))
    beats += close(column_packet(rng, 432)[:4])
    beats += close(factor_packet(rng, 7))
    beats += close(column_packet(rng, 433))
    beats += close(factor_packet(rng, 8))
    beats += close(factor_packet(rng, 431))
    return beats


def stream_pairs(rng, tones):
    """Column and factors of each tone back to back, for the ingress rate."""
    beats = close(config_packet(16, 8, 2))
    for tone in range(tones):
        beats += close(column_packet(rng, tone))
        beats += close(factor_packet(rng, tone))
    return beats


def stream_random(rng, tones):
    """Random packets, columns up to a few tones ahead, some unmatched."""
    beats = []
    ahead = []
    next_tone = 0
    for _ in range(tones):
        choice = rng.random()
        if choice < 0.1:
            beats += close(random_config(rng))
        if choice < 0.6 or not ahead:
            ahead.append(next_tone)
            beats += close(column_packet(rng, next_tone))
            next_tone += 1
        if ahead and rng.random() < 0.7:
            tone = ahead.pop(0) if rng.random() < 0.9 else rng.randint(0, 4095)
            beats += close(factor_packet(rng, tone))
    return beats


# =============================================================================
# Expected ingress results
# =============================================================================

class RecordingStream(model.QruStream):
    """Stream model that keeps the words and matched column of every accepted tone."""

    def __init__(self):
        super().__init__()
        self.tones = []

    def take_factors(self, words):
        tone = words[0] & 0xFFF
        match = next((column for column in self.awaiting if column['tone'] == tone), None)
        beats = super().take_factors(words)
        status = beats[-1][2]
        self.tones.append(dict(tone=tone, words=list(words), column=match, status=status))
        return beats


def r_layout(r_words):
    """Row-aligned R words of the qru specification, section 3.2."""
    entries = [value for data in r_words for value in model.unpack_beat(data)]
    out = []
    index = 0
    for row in range(16):
        length = 16 - row
        row_entries = entries[index:index + length]
        index += length
        for k in range(0, length, 2):
            low = row_entries[k]
            high = row_entries[k + 1] if k + 1 < length else (0, 0)
            out.append(model.pack_beat([low, high]) & ((1 << 64) - 1))
    assert len(out) == 72
    return out


def ingress_expected(beats):
    stream = RecordingStream()
    for tuser, tlast, data in beats:
        stream.feed(tuser, tlast, data)
    lines = []
    for k, tone in enumerate(stream.tones):
        status = tone['status']
        m = (status >> 16) & 0x1F
        n = (status >> 24) & 0xF
        t = (status >> 28) & 0xF
        flags = (status >> 40) & INGRESS_FLAGS
        update = 0 if tone['column'] is None else 1
        lines.append('T%d DESC tone=%03x m=%d n=%d t=%d update=%d flags=%02x'
                     % (k, tone['tone'], m, n, t, update, flags))
        if update:
            h = tone['column']['h']
            for w in range(2):
                lines.append('T%d H %d %064x' % (k, w, model.pack_beat(h[8 * w:8 * w + 4])
                                                 | (model.pack_beat(h[8 * w + 4:8 * w + 8]) << 128)))
        for w, data in enumerate(tone['words'][1:65]):
            lines.append('T%d Q %02d %032x' % (k, w, data))
        for w, data in enumerate(r_layout(tone['words'][65:99])):
            lines.append('T%d R %02d %016x' % (k, w, data))
    return lines


def write_stream(path, beats):
    with open(path, 'w') as handle:
        handle.write('// io unit test stream\n')
        for tuser, tlast, data in beats:
            handle.write('%x%032x\n' % (tlast * 4 + tuser, data))


# =============================================================================
# Egress vectors
# =============================================================================

def egress_vectors(rng, tones, directory):
    q_banks = [[word(rng) for _ in range(256)] for _ in range(4)]
    r_banks = [[rng.getrandbits(64) for _ in range(256)] for _ in range(2)]
    for bank, words in enumerate(q_banks):
        with open(os.path.join(directory, 'qbank%d.hex' % bank), 'w') as handle:
            handle.writelines('%032x\n' % value for value in words)
    for bank, words in enumerate(r_banks):
        with open(os.path.join(directory, 'rbank%d.hex' % bank), 'w') as handle:
            handle.writelines('%016x\n' % value for value in words)

    descriptors = []
    expected = []
    for k in range(tones):
        parity = k % 2
        q_slot = (k >> 1) % 4
        r_slot = (k >> 1) % 2
        tone = rng.randint(0, 4095)
        m = rng.randint(2, 16)
        n = rng.randint(0, m - 1)
        t = rng.randint(0, n)
        flags = rng.getrandbits(6)
        if rng.random() < 0.2:
            flags |= 1 << model.FLAG_NO_COLUMN
        passed = bool(flags & (1 << model.FLAG_NO_COLUMN))
        location = rng.getrandbits(16)
        descriptors.append('%016x' % ((tone << 48) | (m << 40) | (n << 32) | (t << 28)
                                      | ((n - t) << 24) | (flags << 16) | location))

        for b in range(64):
            source = passed or (location >> (b >> 2)) & 1
            bank = parity if source else 2 + parity
            expected.append('%x%032x' % (0, q_banks[bank][64 * q_slot + b]))

        entries = []
        base = 128 * r_slot
        for row in range(16):
            length = 16 - row
            for k2 in range(0, length, 2):
                value = r_banks[parity][base]
                base += 1
                pair = [(model.to_signed16(value), model.to_signed16(value >> 16)),
                        (model.to_signed16(value >> 32), model.to_signed16(value >> 48))]
                entries.append(pair[0])
                if k2 + 1 < length:
                    entries.append(pair[1])
        for b in range(34):
            expected.append('%x%032x' % (1, model.pack_beat(entries[4 * b:4 * b + 4])))

        if passed:
            status = model.status_word(tone, 0, 0, 0, 0, [], k)
        else:
            status = model.status_word(tone, m, n, t, n - t, [], k)
        status |= flags << 40
        expected.append('%x%032x' % (4 + 2, status))

    with open(os.path.join(directory, 'tones.hex'), 'w') as handle:
        handle.writelines(line + '\n' for line in descriptors)
    with open(os.path.join(directory, 'expected.hex'), 'w') as handle:
        handle.writelines(line + '\n' for line in expected)


# =============================================================================
# Command line
# =============================================================================

def main():
    command, directory, seed = sys.argv[1], sys.argv[2], int(sys.argv[3])
    rng = random.Random(seed)
    os.makedirs(directory, exist_ok=True)
    if command == 'egress':
        egress_vectors(rng, int(sys.argv[4]), directory)
        return
    builders = dict(rules=stream_rules, malformed=stream_malformed,
                    pairs=lambda r: stream_pairs(r, 40),
                    random=lambda r: stream_random(r, 120))
    if command == 'reset':
        before = stream_random(rng, 40)
        after = stream_rules(rng)
        write_stream(os.path.join(directory, 'stream_a.hex'), before)
        write_stream(os.path.join(directory, 'stream_b.hex'), after)
        lines = ingress_expected(after)
    else:
        beats = builders[command](rng)
        write_stream(os.path.join(directory, 'stream_a.hex'), beats)
        write_stream(os.path.join(directory, 'stream_b.hex'), [])
        lines = ingress_expected(beats)
    with open(os.path.join(directory, 'expected.log'), 'w') as handle:
        handle.writelines(line + '\n' for line in lines)


if __name__ == '__main__':
    main()
