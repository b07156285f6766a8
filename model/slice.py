"""Slice reference: block decoding, block lock and intake.

decode_block takes one block's 4301 received beats and gives what the client bus and
the counters show for it. LockModel and run_line follow the lock state and the intake over
a sequence of core cycles and tell which blocks are accepted, dropped and delivered.
"""

from dataclasses import dataclass, field

import numpy as np

from . import bch, rs
from .framing import (BEATS, CLIENT_BEATS, CLIENT_SYMBOLS_PER_BEAT, CODEWORDS, STREAM_SYMBOLS,
                      SYMBOL_BITS, WORDS, WORD_BITS, beats_to_bits, bits_to_symbols,
                      erased_positions, payload_to_client_beats, stream_to_codewords)


@dataclass
class Counters:
    in_corr: int = 0
    in_uncorr: int = 0
    out_corr: int = 0
    out_uncorr: int = 0
    blocks: int = 0
    lock_loss: int = 0

    def add(self, other):
        for name in ("in_corr", "in_uncorr", "out_corr", "out_uncorr", "blocks", "lock_loss"):
            setattr(self, name, getattr(self, name) + getattr(other, name))


@dataclass
class BlockResult:
    client_beats: list
    client_uncorr: list
    payload: np.ndarray
    inner: list
    outer: list
    counters: Counters

    @property
    def uncorr(self):
        """alarm_uncorr after the block's last beat."""
        return any(result.flag for result in self.outer)

    @property
    def flagged_words(self):
        return [w for w, result in enumerate(self.inner) if result.flag]

    @property
    def flagged_codewords(self):
        return [c for c, result in enumerate(self.outer) if result.flag]


def decode_block(beats):
    """Decode one block of 4301 received beats."""
    bits = beats_to_bits(beats)

    # inner words
    inner = []
    info = []
    for w in range(WORDS):
        start = w * WORD_BITS
        result = bch.decode(bits[start:start + bch.N])
        inner.append(result)
        info.append(result.info)
    info_bits = np.concatenate(info)
    flagged = [w for w, result in enumerate(inner) if result.flag]

    # deinterleave and outer codewords
    stream = bits_to_symbols(info_bits[:STREAM_SYMBOLS * SYMBOL_BITS])
    received = stream_to_codewords(stream)
    outer = [rs.decode(received[c], erased_positions(flagged, c)) for c in range(CODEWORDS)]

    # client beats in payload order
    payload = np.concatenate([result.corrected[:rs.K] for result in outer])
    codeword_flag = [result.flag for result in outer]
    client_uncorr = []
    for k in range(CLIENT_BEATS):
        symbols = range(CLIENT_SYMBOLS_PER_BEAT * k, CLIENT_SYMBOLS_PER_BEAT * (k + 1))
        client_uncorr.append(any(codeword_flag[s // rs.K] for s in symbols))

    counters = Counters(
        in_corr=sum(result.count for result in inner if not result.flag),
        in_uncorr=len(flagged),
        out_corr=sum(result.count for result in outer if not result.flag),
        out_uncorr=sum(codeword_flag),
        blocks=1,
    )
    return BlockResult(payload_to_client_beats(payload), client_uncorr, payload,
                       inner, outer, counters)


# block lock and intake

HUNT = "HUNT"
PRE1 = "PRE1"
PRE2 = "PRE2"
LOCKED = "LOCKED"
GAP_LIMIT = 64
MISS_LIMIT = 3


@dataclass
class Block:
    """A block taken into the intake."""
    start_cycle: int
    beat_cycles: list = field(default_factory=list)
    status: str = "open"
    reason: str = ""
    end_cycle: int = -1


class LockModel:
    """Lock state and intake, one step a core cycle.

    Inputs per cycle: line_valid, line_sob and the port enable, all as seen by the front end
    in that cycle (the slice's own input and synchroniser flops come before this).
    """

    def __init__(self):
        self.state = HUNT
        self.count = 0
        self.misses = 0
        self.gap = 0
        self.cycle = -1
        self.block = None
        self.blocks = []
        self.lock_losses = []

    def _close(self, reason):
        if self.block is not None:
            self.block.status = "dropped"
            self.block.reason = reason
            self.block.end_cycle = self.cycle
            self.block = None

    def _lose_lock(self, reason):
        self.state = HUNT
        self.misses = 0
        self.lock_losses.append(self.cycle)
        self._close(reason)

    def _open(self):
        self.block = Block(self.cycle)
        self.blocks.append(self.block)

    def step(self, valid, sob, port_en):
        self.cycle += 1
        start = bool(valid and sob)

        if not port_en:
            self._close("port disabled")

        if not valid:
            self.gap += 1
            if self.state == LOCKED and self.gap > GAP_LIMIT:
                self._lose_lock("gap over %d cycles" % GAP_LIMIT)
            return self.state
        self.gap = 0

        predicted = False
        if self.state == HUNT:
            if start:
                self.state = PRE1
                self.count = 0
        elif self.state == PRE1:
            self.count += 1
            if start:
                if self.count == BEATS:
                    self.state = PRE2
                self.count = 0
        elif self.state == PRE2:
            self.count += 1
            if self.count == BEATS:
                self.count = 0
                if start:
                    self.state = LOCKED
                    self.misses = 0
                    predicted = True
                else:
                    # a block accepted here is dropped at once: the third start failed
                    self.state = HUNT
                    if port_en:
                        self._open()
                        self._close("third start missing")
            elif start:
                self.state = PRE1
                self.count = 0
        else:
            self.count += 1
            if self.count == BEATS:
                self.count = 0
                if start:
                    self.misses = 0
                else:
                    self.misses += 1
                if self.misses >= MISS_LIMIT:
                    self._lose_lock("%d missing starts" % MISS_LIMIT)
                else:
                    predicted = True

        if predicted and port_en:
            if self.block is not None:
                raise AssertionError("block open at a predicted start")
            self._open()

        if self.block is not None:
            self.block.beat_cycles.append(self.cycle)
            if len(self.block.beat_cycles) == BEATS:
                self.block.status = "delivered"
                self.block.end_cycle = self.cycle
                self.block = None
        return self.state

    def alarm_lol(self, port_en):
        return bool(port_en) and self.state != LOCKED


@dataclass
class LineRun:
    states: list
    blocks: list
    lock_losses: list
    open_block: object

    @property
    def delivered(self):
        return [b for b in self.blocks if b.status == "delivered"]

    @property
    def dropped(self):
        return [b for b in self.blocks if b.status == "dropped"]


def run_lock(valid, sob, port_en=None):
    """Run the lock state and intake over per-cycle line_valid, line_sob and port enable."""
    n = len(valid)
    if port_en is None:
        port_en = [1] * n
    lock = LockModel()
    states = [lock.step(valid[t], sob[t], port_en[t]) for t in range(n)]
    return LineRun(states, lock.blocks, lock.lock_losses, lock.block)


def run_line(valid, sob, data, port_en=None):
    """Lock, intake and decoding: returns the LineRun, the delivered blocks' results and counters.

    Counters cover delivered blocks and lock losses. Inner words of a dropped block that were
    read back before the drop also count in the slice; the model leaves them out.
    """
    run = run_lock(valid, sob, port_en)
    results = []
    counters = Counters(lock_loss=len(run.lock_losses))
    for block in run.delivered:
        result = decode_block([data[t] for t in block.beat_cycles])
        results.append(result)
        counters.add(result.counters)
    return run, results, counters


def alarm_uncorr_levels(events):
    """alarm_uncorr after each event, from reset.

    An event is ("block", flagged) for the end of a delivered block, where flagged says whether
    any of its outer codewords was flagged, or ("port", enabled) for a change of the port enable.
    A block sets the level to its outcome while the port is enabled. A disable clears it, and it
    stays low after an enable until the next block ends.
    """
    port_en = False
    level = False
    levels = []
    for kind, value in events:
        if kind == "port":
            port_en = bool(value)
            level = False
        elif kind == "block":
            level = port_en and bool(value)
        else:
            raise ValueError("unknown event %r" % (kind,))
        levels.append(level)
    return levels
