# Reference model

A bit-accurate Python model of the decoder slice, written from "Trochus-FEC slice: interface"
(sections "Line format", "Decoding", "Block lock", "Intake and drain" and "Output").
It needs numpy and was run with Python 3.11 and numpy 2.4. The tests need pytest.

## Contents

| module | content |
|---|---|
| `gf.py` | GF(2^11) with x^11 + x^2 + 1 and GF(2^10) with x^10 + x^3 + 1; bit k is the coefficient of alpha^k |
| `bch.py` | BCH(2047,1959), t = 8: generator (degree 88), systematic encoder, decoder (odd syndromes, Berlekamp-Massey, Chien search, flag rules) |
| `rs.py` | RS(1023,1007), generator roots beta^0 to beta^15: encoder, errors-and-erasures decoder (Berlekamp-Massey started from the erasure locator, Forney with b = 0, flag when e + 2 nu > 16 or roots differ from deg Psi, errors only above 16 erasures) |
| `framing.py` | payload to 16 outer codewords, interleaved stream, 84 inner words, 4301 line beats; client beat packing; erasure positions of flagged words |
| `channel.py` | random bit errors at a BER, chosen errors in one inner word, flagged inner words, bursts, outer symbol errors |
| `slice.py` | block decoder (client beats, `client_uncorr` per beat, counters); lock state and intake over per-cycle `line_valid`, `line_sob` and port enable |
| `check.py` | comparison of observed client beats, flags and counters with the model |
| `vectors.py` | line stimulus and expected client output as text files |
| `gen_tb_pkg.py` | writes `tb/tfec_codes_pkg.sv` |

Outer symbol errors that the inner decoder must pass on are added before inner encoding
(`framing.encode_block(payload, symbol_errors)`). Errors on the line reach the outer decoder
only through flagged inner words.

## Use

Run from the repository root:

```
python3 -m pytest -q tests/test_model.py
python3 -m model.gen_tb_pkg
python3 -m model.vectors /tmp/vectors --blocks 6 --ber 1.5e-3 --seed 1
```

`tests/test_model.py` fails when `tb/tfec_codes_pkg.sv` is not the generator's current output.
The vector files hold one core cycle a line (`valid sob data`), one client beat a line
(`sob uncorr data`) and the counters of the delivered blocks.

## Limits

- The model has no timing. It gives the order and content of client beats, not their cycles,
  and the lock state per cycle as seen after the slice's input and synchroniser flops.
- Counters cover delivered blocks. Inner words of a dropped block that were read back before
  the drop also count in the slice; the model leaves them out.
- A third start missing in PRE2 is recorded as a dropped block with no beats.
- Errors on an RS codeword with 16 erasures cannot be detected: no redundancy is left, so such
  a codeword is miscorrected without a flag. This is a property of the code.
- A flagged inner word erases 12 or 13 positions of each outer codeword (word 83: 6 or 7), so
  on a whole block the erasure count e is 0, 6, 7, 12, 13 or more than 16. The limit cases with
  15 or 14 erasures are tested on single codewords.
