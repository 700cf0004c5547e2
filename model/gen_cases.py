import random
from pathlib import Path

import meq_model as model

NSYM = 1024
NFRM = 256
NSAMP = 2048
UPD_FIRST = 4
UPD_MU = 8
TAPS_VALUES = (8, 16, 18, 20)
STREAMS = 4
PEERS = 3

SAMPLE_LIMIT = 300
SOFT_SPREAD = 4400
STRONG_STREAMS = (1, 3)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


# file output

def hex_line(value, bits):
    return format(value & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


def write_lines(folder, name, values, bits):
    text = "".join(hex_line(value, bits) + "\n" for value in values)
    (folder / name).write_text(text)


def pair(parts, bits):
    return (model.to_unsigned(parts[0], bits) << bits) | model.to_unsigned(parts[1], bits)


# taps

def make_taps(rng, taps, stream):
    main = taps // 2
    accumulators = []
    for k in range(taps):
        if k == main:
            accumulators.append((16384 + rng.randint(-600, 600), rng.randint(-400, 400)))
        else:
            accumulators.append((rng.randint(-1500, 1500), rng.randint(-1500, 1500)))

    # large secondary taps so that full-scale samples can saturate the partial sum
    if stream in STRONG_STREAMS:
        for k in (main - 2, main + 1, main + 3):
            sign_i = rng.choice((-1, 1))
            sign_q = rng.choice((-1, 1))
            accumulators[k] = (sign_i * rng.randint(22000, 28000), sign_q * rng.randint(22000, 28000))
    return accumulators


# samples

def full_scale(sign):
    return 511 if sign >= 0 else -512


def aligned_burst(samples, accumulators, symbol, direction, part):
    # drive one part of this stream's partial sum to full scale in the given direction
    for k, (acc_i, acc_q) in enumerate(accumulators):
        w_i = model.tap_value(acc_i)
        w_q = model.tap_value(acc_q)
        if part == 0:
            sample = (full_scale(direction * w_i), full_scale(-direction * w_q))
        else:
            sample = (full_scale(direction * w_q), full_scale(direction * w_i))
        samples[2 * symbol + 1 - k] = sample


def make_samples(rng, taps_by_stream):
    samples = [(rng.randint(-SAMPLE_LIMIT, SAMPLE_LIMIT), rng.randint(-SAMPLE_LIMIT, SAMPLE_LIMIT))
               for _ in range(NSAMP)]

    aligned_burst(samples, taps_by_stream[1], 300, 1, 0)
    aligned_burst(samples, taps_by_stream[1], 520, -1, 1)
    aligned_burst(samples, taps_by_stream[3], 700, -1, 0)
    aligned_burst(samples, taps_by_stream[3], 900, 1, 1)

    for index in rng.sample(range(40, NSAMP), 12):
        x_i, x_q = samples[index]
        if rng.random() < 0.5:
            samples[index] = (rng.choice((-512, 511)), x_q)
        else:
            samples[index] = (x_i, rng.choice((-512, 511)))
    return samples


# peers

SPECIAL_SOFT = (0, -1, 127, 128, -128, -129, 4032, -4032, 4095, 4096, -4096, -4097, 4160, -4160)


def make_peers(rng, local_psums):
    peers = [[None] * NSYM for _ in range(PEERS)]
    special = rng.sample(range(16, NSYM), 2 * len(SPECIAL_SOFT))
    overflow = set(rng.sample(range(16, NSYM), 12)) - set(special)
    for n in range(NSYM):
        if n in overflow:
            sign = rng.choice((-1, 1))
            for p in range(PEERS):
                peers[p][n] = (sign * 4095, sign * rng.randint(3000, 4095))
            continue
        target = [rng.randint(-SOFT_SPREAD, SOFT_SPREAD) for _ in range(2)]
        if n in special:
            target[special.index(n) % 2] = SPECIAL_SOFT[special.index(n) // 2]
        parts = []
        for part in range(2):
            need = target[part] - local_psums[n][part]
            first = need // 3 + rng.randint(-600, 600)
            second = need // 3 + rng.randint(-600, 600)
            parts.append((first, second, need - first - second))
        for p in range(PEERS):
            peers[p][n] = (parts[0][p], parts[1][p])
    for p in range(PEERS):
        for psum in peers[p]:
            assert model.saturate(psum[0], 13) == psum[0] and model.saturate(psum[1], 13) == psum[1]
    return peers


def make_peer_errors(rng):
    errors = [[(0, 0)] * NFRM for _ in range(PEERS)]
    for p in range(PEERS):
        for f in range(UPD_FIRST, NFRM):
            roll = rng.random()
            if roll < 0.03:
                error = (rng.choice((-128, 127)), rng.choice((-128, 127)))
            elif roll < 0.10:
                error = (rng.randint(-24, 24), 0)
            elif roll < 0.17:
                error = (0, rng.randint(-24, 24))
            else:
                error = (rng.randint(-24, 24), rng.randint(-24, 24))
            if error == (0, 0):
                error = (1, -1)
            errors[p][f] = error
    return errors


# update

def run_update(accumulators, errors, samples, taps, group):
    frames = list(range(UPD_FIRST, NFRM))
    for start in range(0, len(frames), group):
        batch = [(errors[f], model.regressor(samples, 4 * f, taps)) for f in frames[start:start + group]]
        accumulators, saturated = model.update_pass(accumulators, batch, UPD_MU)
        assert not saturated, "accumulator saturates in the update case"
    return accumulators


def count(values, predicate):
    return sum(1 for value in values if predicate(value))


def generate(taps):
    rng = random.Random(7100 + taps)
    folder = CASES / "taps{}".format(taps)
    folder.mkdir(parents=True, exist_ok=True)

    taps_by_stream = [make_taps(rng, taps, s) for s in range(STREAMS)]
    samples = make_samples(rng, taps_by_stream)
    psum = [[model.filter_symbol(samples, taps_by_stream[s], n) for n in range(NSYM)] for s in range(STREAMS)]
    psum_wrap = [[model.filter_symbol(samples, taps_by_stream[s], n, periodic=True) for n in range(NSYM)]
                 for s in range(STREAMS)]
    peers = make_peers(rng, psum[3])
    soft = [model.soft_symbol([peers[0][n], peers[1][n], peers[2][n], psum[3][n]]) for n in range(NSYM)]
    soft_wrap = [model.soft_symbol([peers[0][n], peers[1][n], peers[2][n], psum_wrap[3][n]]) for n in range(NSYM)]
    err = [model.slicer_error(soft[4 * f]) for f in range(NFRM)]
    err_wrap = [model.slicer_error(soft_wrap[4 * f]) for f in range(NFRM)]
    peer_errors = make_peer_errors(rng)

    updated = []
    paired = []
    for s in range(PEERS):
        updated += run_update(taps_by_stream[s], peer_errors[s], samples, taps, 1)
        paired += run_update(taps_by_stream[s], peer_errors[s], samples, taps, 2)
    assert updated == paired, "pairing changes the update result"

    write_lines(folder, "samples.hex", [pair(x, 10) for x in samples], 20)
    write_lines(folder, "taps.hex", [pair(a, 16) for stream in taps_by_stream for a in stream], 32)
    write_lines(folder, "psum.hex", [pair(p, 13) for stream in psum for p in stream], 26)
    write_lines(folder, "psum_wrap.hex", [pair(p, 13) for stream in psum_wrap for p in stream], 26)
    write_lines(folder, "peer.hex", [pair(p, 13) for stream in peers for p in stream], 26)
    write_lines(folder, "soft.hex", [pair(v, 14) for v in soft], 28)
    write_lines(folder, "soft_wrap.hex", [pair(v, 14) for v in soft_wrap], 28)
    write_lines(folder, "err.hex", [pair(e, 8) for e in err], 16)
    write_lines(folder, "err_wrap.hex", [pair(e, 8) for e in err_wrap], 16)
    write_lines(folder, "peer_err.hex", [pair(e, 8) for stream in peer_errors for e in stream], 16)
    write_lines(folder, "update.hex", [pair(a, 16) for a in updated], 32)
    write_lines(folder, "update_pairs.hex", [pair(a, 16) for a in paired], 32)
    (folder / "README.txt").write_text(
        "These files are written by model/gen_cases.py and must not be edited.\n")

    # figures
    parts = [v for x in samples for v in x]
    print("taps{}:".format(taps))
    print("  samples: range {} to {}, full-scale parts {}".format(
        min(parts), max(parts), count(parts, lambda v: v in (-512, 511))))
    for s in range(STREAMS):
        values = [v for p in psum[s] for v in p]
        print("  psum stream {}: range {} to {}, saturated parts {} (wrap {})".format(
            s, min(values), max(values), count(values, lambda v: v in (-4096, 4095)),
            count([v for p in psum_wrap[s] for v in p], lambda v: v in (-4096, 4095))))
    print("  psum and psum_wrap differ in {} symbols".format(
        sum(psum[s][n] != psum_wrap[s][n] for s in range(STREAMS) for n in range(NSYM))))
    values = [v for p in soft for v in p]
    print("  soft: range {} to {}, saturated parts {}, beyond +-4096 {}".format(
        min(values), max(values), count(values, lambda v: v in (-8192, 8191)),
        count(values, lambda v: v >= 4096 or v < -4096)))
    values = [v for e in err for v in e]
    print("  err: range {} to {}, saturated parts {}".format(
        min(values), max(values), count(values, lambda v: v in (-128, 127))))
    drift = [abs(u[0] - a[0]) for u, a in zip(updated, sum(taps_by_stream[:PEERS], []))]
    drift += [abs(u[1] - a[1]) for u, a in zip(updated, sum(taps_by_stream[:PEERS], []))]
    extreme = max(abs(v) for a in updated for v in a)
    print("  update: largest change {}, largest accumulator magnitude {}".format(max(drift), extreme))


def main():
    print("NSYM {} NFRM {} NSAMP {} UPD_FIRST {} UPD_MU {}".format(NSYM, NFRM, NSAMP, UPD_FIRST, UPD_MU))
    for taps in TAPS_VALUES:
        generate(taps)


if __name__ == "__main__":
    main()
