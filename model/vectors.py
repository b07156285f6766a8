"""Write line stimulus and expected client output as text files.

Usage: python3 -m model.vectors OUTDIR [--blocks N] [--ber X] [--seed S] [--gap N]

line.txt      one core cycle a line: valid sob data (data as 10 hex digits)
client.txt    one client beat a line, in order: sob uncorr data
counters.txt  one counter a line: name value (delivered blocks only)

Every block is sent with its start; the first two blocks only acquire the lock, so
N blocks give N - 2 delivered blocks. --gap puts that many idle cycles after every block.
"""

import argparse
import os
import sys

import numpy as np

from . import channel, framing
from .slice import run_line


def build(blocks, ber, seed, gap):
    rng = np.random.default_rng(seed)
    valid, sob, data = [], [], []
    for _ in range(blocks):
        encoded = framing.encode_block(framing.random_payload(rng))
        bits = channel.random_errors(encoded.bits, ber, rng) if ber > 0 else encoded.bits
        for b, beat in enumerate(framing.bits_to_beats(bits)):
            valid.append(1)
            sob.append(1 if b == 0 else 0)
            data.append(beat)
        valid += [0] * gap
        sob += [0] * gap
        data += [0] * gap
    return valid, sob, data


def write(outdir, valid, sob, data):
    run, results, counters = run_line(valid, sob, data)
    os.makedirs(outdir, exist_ok=True)
    with open(os.path.join(outdir, "line.txt"), "w") as handle:
        for v, s, d in zip(valid, sob, data):
            handle.write("%d %d %010x\n" % (v, s, d))
    with open(os.path.join(outdir, "client.txt"), "w") as handle:
        for result in results:
            for k, (beat, flag) in enumerate(zip(result.client_beats, result.client_uncorr)):
                handle.write("%d %d %010x\n" % (k == 0, flag, beat))
    with open(os.path.join(outdir, "counters.txt"), "w") as handle:
        for name in ("in_corr", "in_uncorr", "out_corr", "out_uncorr", "blocks", "lock_loss"):
            handle.write("%s %d\n" % (name, getattr(counters, name)))
    return run, results, counters


def main(argv):
    parser = argparse.ArgumentParser(prog="model.vectors")
    parser.add_argument("outdir")
    parser.add_argument("--blocks", type=int, default=4)
    parser.add_argument("--ber", type=float, default=1.5e-3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--gap", type=int, default=0)
    args = parser.parse_args(argv[1:])
    valid, sob, data = build(args.blocks, args.ber, args.seed, args.gap)
    _, results, counters = write(args.outdir, valid, sob, data)
    print("%d cycles, %d blocks delivered, %s" % (len(valid), len(results), counters))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
