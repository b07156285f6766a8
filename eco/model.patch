diff -ruN a/model/README.md b/model/README.md
--- a/model/README.md
+++ b/model/README.md
@@ -1,7 +1,8 @@
 # Reference model
 
 A bit-accurate Python model of the decoder slice, written from "Trochus-FEC slice: interface"
-(sections "Line format", "Decoding", "Block lock", "Intake and drain" and "Output").
+(sections "Line format", "Decoding", "Block lock", "Intake and drain", "Output" and, from
+release 1.2, "Degrade indication").
 It needs numpy and was run with Python 3.11 and numpy 2.4. The tests need pytest.
 
 ## Contents
@@ -13,7 +14,7 @@
 | `rs.py` | RS(1023,1007), generator roots beta^0 to beta^15: encoder, errors-and-erasures decoder (Berlekamp-Massey started from the erasure locator, Forney with b = 0, flag when e + 2 nu > 16 or roots differ from deg Psi, errors only above 16 erasures) |
 | `framing.py` | payload to 16 outer codewords, interleaved stream, 84 inner words, 4301 line beats; client beat packing; erasure positions of flagged words |
 | `channel.py` | random bit errors at a BER, chosen errors in one inner word, flagged inner words, bursts, outer symbol errors |
-| `slice.py` | block decoder (client beats, `client_uncorr` per beat, counters); lock state and intake over per-cycle `line_valid`, `line_sob` and port enable |
+| `slice.py` | block decoder (client beats, `client_uncorr` per beat, counters); lock state and intake over per-cycle `line_valid`, `line_sob` and port enable; degrade count and state per block (from release 1.2) |
 | `check.py` | comparison of observed client beats, flags and counters with the model |
 | `vectors.py` | line stimulus and expected client output as text files |
 | `gen_tb_pkg.py` | writes `tb/tfec_codes_pkg.sv` |
@@ -40,6 +41,9 @@
 
 - The model has no timing. It gives the order and content of client beats, not their cycles,
   and the lock state per cycle as seen after the slice's input and synchroniser flops.
+- The degrade state is modelled per word read-back and per block. The threshold is the core's
+  copy in the cycle of word 83's read-back; which copy a write near a block end reaches is a
+  matter of timing that the model does not cover (interface, section "Threshold copy").
 - Counters cover delivered blocks. Inner words of a dropped block that were read back before
   the drop also count in the slice; the model leaves them out.
 - A third start missing in PRE2 is recorded as a dropped block with no beats.
diff -ruN a/model/slice.py b/model/slice.py
--- a/model/slice.py
+++ b/model/slice.py
@@ -280,3 +280,122 @@
             raise ValueError("unknown event %r" % (kind,))
         levels.append(level)
     return levels
+
+
+# degrade indication (interface, "Degrade indication", from release 1.2)
+
+DEGRADE_FLAG_WEIGHT = bch.T + 1
+DEGRADE_COUNT_BITS = 10
+DEG_THRESH_BITS = 16
+LAST_WORD = WORDS - 1
+
+
+def degrade_weight(corrected, flag):
+    """A word's part of the block degrade count: its corrected bits, t + 1 = 9 when flagged."""
+    return DEGRADE_FLAG_WEIGHT if flag else int(corrected)
+
+
+def degrade_count(corrected, flags):
+    """Block degrade count of the words read back, from word 0 on."""
+    if len(corrected) != len(flags) or len(corrected) > WORDS:
+        raise ValueError("one corrected-bit count and one flag a word, at most %d words" % WORDS)
+    for bits, flag in zip(corrected, flags):
+        if not flag and not 0 <= int(bits) <= bch.T:
+            raise ValueError("a word that is not flagged has 0 to %d corrected bits" % bch.T)
+    count = sum(degrade_weight(bits, flag) for bits, flag in zip(corrected, flags))
+    if count >= 1 << DEGRADE_COUNT_BITS:
+        raise AssertionError("block degrade count %d beyond %d bits" % (count, DEGRADE_COUNT_BITS))
+    return count
+
+
+def block_degrade_count(result):
+    """Block degrade count of a decoded block (a BlockResult)."""
+    return degrade_count([r.count for r in result.inner], [r.flag for r in result.inner])
+
+
+def degrade_taken(count, threshold):
+    """The state that a block's word 83 sets: high when the threshold is not 0 and the count
+    exceeds it."""
+    return threshold != 0 and count > threshold
+
+
+def deg_thresh_value(written):
+    """DEG_THRESH and the core's copy after a write of a 32-bit value: bits 31:16 are 0."""
+    return int(written) & ((1 << DEG_THRESH_BITS) - 1)
+
+
+@dataclass
+class DegradeBlock:
+    """One received block as the degrade state sees it.
+
+    corrected, flags: one entry a word read back, from word 0 in word order. A dropped block
+    holds the words read back before the drop, and never word 83.
+    threshold: the core's copy of DEG_THRESH in the cycle of word 83's read-back.
+    dropped: the block's last beat was not accepted.
+    port_en: the port is enabled and core up high at the block's end (word 83's read-back, or
+    the drop); low clears the state.
+    """
+    corrected: list
+    flags: list
+    threshold: int = 0
+    dropped: bool = False
+    port_en: bool = True
+
+
+class DegradeModel:
+    """Block degrade count and degrade state, one step a word read-back."""
+
+    def __init__(self):
+        self.count = 0
+        self.state = False
+        self.port_en = False
+
+    def reset(self):
+        """Core reset: the state is low and the port disabled (CTRL reads 0)."""
+        self.state = False
+        self.port_en = False
+
+    def port(self, enabled):
+        """Port enable as the core sees it (and core up): low clears the state, which then
+        stays low until the next word 83 read back with the port enabled."""
+        self.port_en = bool(enabled)
+        if not self.port_en:
+            self.state = False
+
+    def readback(self, word, corrected, flag, threshold):
+        """One inner word read back with its correction."""
+        weight = degrade_weight(corrected, flag)
+        if word == 0:
+            self.count = weight
+        else:
+            self.count += weight
+        if word == LAST_WORD:
+            self.state = self.port_en and degrade_taken(self.count, threshold)
+        return self.state
+
+    def block(self, blk):
+        if blk.dropped and len(blk.corrected) == WORDS:
+            raise ValueError("a dropped block has no word %d read back" % LAST_WORD)
+        if not blk.dropped and len(blk.corrected) != WORDS:
+            raise ValueError("a received block has %d words read back" % WORDS)
+        degrade_count(blk.corrected, blk.flags)
+        for word, (bits, flag) in enumerate(zip(blk.corrected, blk.flags)):
+            self.port_en = bool(blk.port_en)
+            self.readback(word, bits, flag, blk.threshold)
+        self.port(blk.port_en)
+        return self.state
+
+
+def degrade_states(blocks, state=False, port_en=True):
+    """The block degrade count and the degrade state after each block: a list of (count, state).
+
+    state and port_en are the conditions before the first block.
+    """
+    model = DegradeModel()
+    model.state = bool(state) and bool(port_en)
+    model.port_en = bool(port_en)
+    out = []
+    for blk in blocks:
+        model.block(blk)
+        out.append((model.count, model.state))
+    return out
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -657,3 +657,139 @@
     assert result.flagged_words == [30]
     assert result.flagged_codewords == []
     assert slice_model.alarm_uncorr_levels([("port", 1), ("block", result.uncorr)]) == [False, False]
+
+
+# degrade indication (from release 1.2)
+
+def degrade_block(weights, threshold, **kwargs):
+    """A block from per-word entries: an int is corrected bits, "F" a flagged word."""
+    corrected = [0 if w == "F" else w for w in weights]
+    flags = [w == "F" for w in weights]
+    return slice_model.DegradeBlock(corrected, flags, threshold, **kwargs)
+
+
+def spread(total, words=84):
+    """Corrected bits a word that add up to total, at most 8 a word."""
+    out = []
+    for _ in range(words):
+        out.append(min(8, total))
+        total -= out[-1]
+    assert total == 0
+    return out
+
+
+def test_degrade_count_weights():
+    assert slice_model.DEGRADE_FLAG_WEIGHT == 9
+    assert slice_model.degrade_count([0] * 84, [False] * 84) == 0
+    assert slice_model.degrade_count([8] * 84, [False] * 84) == 672
+    assert slice_model.degrade_count([0] * 84, [True] * 84) == 756 < 1 << 10
+    # a flagged word counts 9 whatever its errors; its corrected-bit entry is not read
+    assert slice_model.degrade_count([3, 0, 5], [False, True, True]) == 21
+    with pytest.raises(ValueError):
+        slice_model.degrade_count([9], [False])
+
+
+def test_degrade_threshold_one_below_and_equal():
+    weights = spread(100)
+    states = slice_model.degrade_states([degrade_block(weights, 99), degrade_block(weights, 100),
+                                         degrade_block(weights, 101)])
+    assert states == [(100, True), (100, False), (100, False)]
+
+
+def test_degrade_flagged_word_counts_nine():
+    weights = [0] * 84
+    weights[40] = "F"
+    states = slice_model.degrade_states([degrade_block(weights, 8), degrade_block(weights, 9)])
+    assert states == [(9, True), (9, False)]
+    # word 83 flagged: its weight is in the sum that word 83's read-back compares
+    weights = [0] * 84
+    weights[83] = "F"
+    assert slice_model.degrade_states([degrade_block(weights, 8)]) == [(9, True)]
+
+
+def test_degrade_indication_off():
+    worst = ["F"] * 84
+    states = slice_model.degrade_states([degrade_block(worst, 0), degrade_block(spread(672), 0)])
+    assert [state for _, state in states] == [False, False]
+    assert slice_model.degrade_taken(756, 0) is False
+    assert slice_model.degrade_taken(1, 0xFFFF) is False
+
+
+def test_degrade_dropped_block_leaves_state_and_count_restarts():
+    """Design review DR-17: a dropped block's words leave nothing in the next block's count."""
+    partial = degrade_block([2] * 40, 100, dropped=True)
+    blocks = [degrade_block(spread(200), 100), partial, degrade_block(spread(30), 100),
+              degrade_block(spread(150), 100), degrade_block([8] * 20, 100, dropped=True),
+              degrade_block([0] * 84, 100)]
+    states = slice_model.degrade_states(blocks)
+    assert states[0] == (200, True)
+    # dropped by a lock loss (port still enabled): the state is unchanged
+    assert states[1] == (80, True)
+    assert states[2] == (30, False)
+    assert states[3] == (150, True)
+    assert states[4] == (160, True)
+    assert states[5] == (0, False)
+
+
+def test_degrade_port_disable_clears_and_enable_waits_for_word_83():
+    model = slice_model.DegradeModel()
+    model.port(1)
+    for w in range(84):
+        model.readback(w, 8 if w < 10 else 0, False, 50)
+    assert model.count == 80 and model.state
+    model.port(0)
+    assert not model.state
+    # a dropped block's words while disabled, then the enable: low until word 83
+    for w in range(30):
+        model.readback(w, 8, False, 50)
+    model.port(1)
+    assert not model.state
+    for w in range(83):
+        assert not model.readback(w, 8 if w < 10 else 0, False, 50)
+    assert model.readback(83, 0, False, 50)
+    assert model.count == 80
+
+
+def test_degrade_disable_at_word_83_wins():
+    blocks = [degrade_block(spread(200), 10), degrade_block(spread(200), 10, port_en=False),
+              degrade_block(spread(200), 10)]
+    assert [s for _, s in slice_model.degrade_states(blocks)] == [True, False, True]
+    # dropped by a port disable: the state is low
+    blocks = [degrade_block(spread(200), 10), degrade_block([8] * 5, 10, dropped=True, port_en=False)]
+    assert [s for _, s in slice_model.degrade_states(blocks)] == [True, False]
+
+
+def test_degrade_reset_clears_state():
+    model = slice_model.DegradeModel()
+    model.port(1)
+    for w in range(84):
+        model.readback(w, 4, False, 1)
+    assert model.state
+    model.reset()
+    assert not model.state and not model.port_en
+    for w in range(84):
+        model.readback(w, 4, False, 1)
+    assert not model.state
+
+
+def test_deg_thresh_register_bits():
+    assert slice_model.deg_thresh_value(0xFFFF_FFFF) == 0xFFFF
+    assert slice_model.deg_thresh_value(0x1234_0000) == 0
+    assert slice_model.deg_thresh_value(0x0001_0040) == 0x40
+
+
+def test_degrade_count_of_a_decoded_block(block):
+    rng = np.random.default_rng(53)
+    bits = block.bits
+    for w in range(10):
+        bits = channel.word_errors(bits, w, 8, rng)
+    bits = channel.flagged_word(bits, 83, rng)
+    bits = channel.word_errors(bits, 50, 3, rng)
+    result = slice_model.decode_block(framing.bits_to_beats(bits))
+    assert result.flagged_words == [83]
+    count = slice_model.block_degrade_count(result)
+    assert count == 10 * 8 + 3 + 9 == result.counters.in_corr + 9 * result.counters.in_uncorr
+    inner = result.inner
+    state = slice_model.degrade_states([slice_model.DegradeBlock([r.count for r in inner],
+                                                                  [r.flag for r in inner], count - 1)])
+    assert state == [(count, True)]
