# Model EVM against double precision

Made by `python3 -m model.evm_report runs/model-evm.md` on checkout `187e5f0`, working tree clean, in 309 s with 12 processes.

Every symbol of each case is played by the bit-exact model and by the double-precision reference, and the EVM is taken per symbol over its N + CP output samples at the symbol's own output level. The limit is -50 dB on every symbol. A symbol counts as clipped when its rotated sample or its 12-bit output saturates. The cases are scaled by the reference host, peak limit included.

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
| partial-load | random partly loaded symbols of every size and content | 500 | -57.4 | -57.4 | 0 | pass |
| low-level-20db | full load sent 20 dB below nominal (not judged) | 4 | -41.6 | -41.6 | 0 | not judged |

The low-level case sends full load 20 dB below nominal. Its EVM is set by the 12-bit interface and is not judged against the limit.

## Clipping at the nominal level

Full-load symbols of random data (200 per size for QPSK and for 256QAM, seed 7) were played at the nominal level and 2 dB above it, the level first planned, with the nominal output_gain alone, and at the nominal level under the peak limit of 2,000 LSB.

| Output level and rule | Symbols | At or above the limit | Clipped | Worst EVM (dB) | Worst without clipping (dB) | Largest reference component (LSB) | Largest error without clipping (LSB) |
|---|---|---|---|---|---|---|---|
| +0 dB (361 LSB RMS, clip at 5.7 sigma), nominal gain | 1,200 | 0 | 0 | -57.9 | -57.9 | 1,996.4 | 1.89 |
| +2 dB (454 LSB RMS, clip at 4.5 sigma), nominal gain | 1,200 | 11 | 17 | -35.3 | -58.8 | 2,513.3 | 2.13 |
| +0 dB (361 LSB RMS, clip at 5.7 sigma), peak limit | 1,200 | 0 | 0 | -57.9 | -57.9 | 1,981.0 | 1.89 |

## Partly loaded symbols

10,000 streams of 20 random partly loaded symbols (seed 11, one stream per seed index) were played once with the nominal output_gain alone and once under the peak limit of 2,000 LSB, on the same grids. The symbols mix sizes of 512, 1,024 and 2,048 points, every legal CP and window, data of every modulation over a random range of blocks on a carrier of random width, DMRS combs of type 1 and 2 with and without data and boost, PTRS and adjacent segments of mixed modulation. Every symbol has a random phase_offset and every stream a random phase increment. This part took 252 s.

| Rule | Symbols | At or above the limit | Clipped | Worst EVM (dB) | Worst without clipping (dB) | Largest reference component (LSB) | Largest error without clipping (LSB) |
|---|---|---|---|---|---|---|---|
| nominal output_gain | 200,000 | 0 | 3 | -52.8 | -56.2 | 2,085.5 | 2.23 |
| peak limit of 2,000 LSB | 200,000 | 0 | 0 | -56.2 | -56.2 | 1,999.7 | 2.23 |

The limit lowered output_gain on 19 of 200,000 symbols, by at most 0.57 dB.

Not covered here: the RTL itself, which the testbenches compare with the model sample for sample.
