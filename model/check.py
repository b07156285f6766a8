"""Comparison of observed client output with the model."""

import numpy as np


class Mismatch(AssertionError):
    pass


def check_client(expected, beats, uncorr=None):
    """expected: a BlockResult; beats, uncorr: the observed client beats and flags of one block."""
    if len(beats) != len(expected.client_beats):
        raise Mismatch("block has %d client beats, model %d" % (len(beats), len(expected.client_beats)))
    for k, (got, want) in enumerate(zip(beats, expected.client_beats)):
        if int(got) != int(want):
            raise Mismatch("client beat %d: 0x%010x, model 0x%010x" % (k, int(got), int(want)))
    if uncorr is not None:
        for k, (got, want) in enumerate(zip(uncorr, expected.client_uncorr)):
            if bool(got) != bool(want):
                raise Mismatch("client beat %d: uncorr %d, model %d" % (k, bool(got), bool(want)))


def check_payload(sent_payload, result):
    """The decoded payload equals what was sent, and no beat is flagged uncorrectable."""
    sent_payload = np.asarray(sent_payload, dtype=np.int64)
    if sent_payload.shape != result.payload.shape:
        raise Mismatch("payload has %d symbols, decoded %d" % (len(sent_payload), len(result.payload)))
    wrong = np.nonzero(sent_payload != result.payload)[0]
    if len(wrong):
        raise Mismatch("%d payload symbols differ, first at %d" % (len(wrong), int(wrong[0])))
    if any(result.client_uncorr):
        raise Mismatch("%d client beats flagged uncorrectable" % sum(result.client_uncorr))


def check_counters(expected, observed):
    """expected: Counters; observed: a mapping of counter name to value."""
    for name, value in observed.items():
        if int(value) != getattr(expected, name):
            raise Mismatch("counter %s: %d, model %d" % (name, int(value), getattr(expected, name)))
