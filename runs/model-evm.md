# Model EVM against double precision

Made by `python3 -m model.evm_report runs/model-evm.md` on checkout `bfa3147`, working tree not clean (34 changed or untracked paths), in 20 s.

Every symbol of each case is played by the bit-exact model and by the double-precision reference, and the EVM is taken per symbol over its N + CP output samples at the nominal level. The limit is -50 dB on every symbol. A symbol counts as clipped when its rotated sample or its 12-bit output saturates.

| Case | Content | Symbols | Worst EVM (dB) | Worst without clipping (dB) | Clipped symbols | Result |
|---|---|---|---|---|---|---|
| size-512-one-block | 512 points, one block, QPSK to 256QAM | 12 | -58.5 | -58.5 | 0 | pass |
| size-512-quarter | 512 points, quarter, QPSK to 256QAM | 12 | -60.2 | -60.2 | 0 | pass |
| size-512-full | 512 points, full, QPSK to 256QAM | 12 | -59.5 | -59.5 | 0 | pass |
| size-1024-one-block | 1024 points, one block, QPSK to 256QAM | 12 | -58.5 | -58.5 | 0 | pass |
| size-1024-quarter | 1024 points, quarter, QPSK to 256QAM | 12 | -58.9 | -58.9 | 0 | pass |
| size-1024-full | 1024 points, full, QPSK to 256QAM | 12 | -58.4 | -58.4 | 0 | pass |
| size-2048-one-block | 2048 points, one block, QPSK to 256QAM | 12 | -58.7 | -58.7 | 0 | pass |
| size-2048-quarter | 2048 points, quarter, QPSK to 256QAM | 12 | -58.9 | -58.9 | 0 | pass |
| size-2048-full | 2048 points, full, QPSK to 256QAM | 12 | -58.8 | -58.8 | 0 | pass |
| transitions-full | every size and CP transition, full load | 16 | -58.7 | -58.7 | 0 | pass |
| transitions-mixed | every size and CP transition, mixed loads | 16 | -57.1 | -57.1 | 0 | pass |
| dmrs-ptrs-slot | DMRS type 1 and 2 and PTRS in one 106-block slot | 14 | -58.8 | -58.8 | 0 | pass |
| edges-106 | single blocks 0 and 105 of a 106-block carrier | 4 | -59.6 | -59.6 | 0 | pass |
| one-block-full | one block and full 1,272 subcarriers, both orders | 9 | -58.6 | -58.6 | 0 | pass |
| low-level-20db | full load sent 20 dB below nominal (not judged) | 4 | -41.6 | -41.6 | 0 | not judged |

The low-level case sends full load 20 dB below nominal. Its EVM is set by the 12-bit interface and is not judged against the limit.

## Clipping at the nominal level

Full-load symbols of random data (200 per size for QPSK and for 256QAM, seed 7) were played at the nominal level and 2 dB above it, the level first planned.

| Output level | Symbols | At or above the limit | Clipped | Worst EVM (dB) | Worst without clipping (dB) |
|---|---|---|---|---|---|
| +0 dB (361 LSB RMS, clip at 5.7 sigma) | 1200 | 0 | 0 | -57.9 | -57.9 |
| +2 dB (454 LSB RMS, clip at 4.5 sigma) | 1200 | 11 | 17 | -35.3 | -58.8 |

Not covered here: the RTL itself, which the testbenches compare with the model sample for sample.
