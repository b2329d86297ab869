# Model coherence sweep

The bit-exact model ran from ADC words to beams for every case below, 32 spectra each, once with noise plus the common component 10 dB below it and once with the same noise alone. The difference of the two runs is projected on the ideal beam of the common component (exact delay, no LO phase, unit weights), and the loss is the power of that projection against the ideal. The method and the cases are defined in the model manual, section Long runs.

Command: `make model-coherence`

Commit: `98bd21f1419a0dc688e2c34f987d456ba05e5a8c`

Phasor generator source: `model/src/phasor.cpp`

| Case | Coarse delays | Max residual (samples) | Max fringe rate (Hz) | Inverted | Loss, beam (dB) | Loss, 8-bit (dB) | Phase (deg) | Limit flag | Saturated words | Expected | Result |
|---|---|---|---|---|---|---|---|---|---|---|---|
| coarse-0 | 0 to 15 | 3.43 | 0.94 | no | 0.0129 | 0.0147 | 0.011 | 0 | 0 | within 0.1 dB | as expected |
| coarse-1 | 16 to 31 | 3.42 | 0.85 | no | 0.0083 | 0.0089 | 0.024 | 0 | 0 | within 0.1 dB | as expected |
| coarse-2 | 32 to 47 | 3.44 | 0.64 | no | 0.0072 | 0.0085 | 0.019 | 0 | 0 | within 0.1 dB | as expected |
| coarse-3 | 48 to 63 | 3.43 | 0.78 | no | 0.0109 | 0.0122 | 0.024 | 0 | 0 | within 0.1 dB | as expected |
| coarse-4 | 64 to 79 | 3.44 | 0.67 | no | 0.0112 | 0.0124 | 0.035 | 0 | 0 | within 0.1 dB | as expected |
| coarse-5 | 80 to 95 | 3.44 | 0.96 | no | 0.0116 | 0.0133 | 0.016 | 0 | 0 | within 0.1 dB | as expected |
| coarse-6 | 96 to 111 | 3.39 | 0.76 | no | 0.0150 | 0.0181 | 0.011 | 0 | 0 | within 0.1 dB | as expected |
| coarse-7 | 112 to 127 | 3.34 | 0.98 | no | 0.0072 | 0.0079 | 0.009 | 0 | 0 | within 0.1 dB | as expected |
| coarse-8 | 128 to 143 | 3.41 | 0.94 | no | 0.0097 | 0.0106 | 0.007 | 0 | 0 | within 0.1 dB | as expected |
| coarse-9 | 144 to 159 | 3.43 | 0.77 | no | 0.0115 | 0.0116 | 0.025 | 0 | 0 | within 0.1 dB | as expected |
| coarse-10 | 160 to 175 | 3.44 | 0.88 | no | 0.0078 | 0.0096 | 0.029 | 0 | 0 | within 0.1 dB | as expected |
| coarse-11 | 176 to 191 | 3.42 | 0.99 | no | 0.0114 | 0.0134 | 0.013 | 0 | 0 | within 0.1 dB | as expected |
| coarse-12 | 192 to 207 | 3.44 | 0.80 | no | 0.0033 | 0.0035 | 0.023 | 0 | 0 | within 0.1 dB | as expected |
| coarse-13 | 208 to 223 | 3.44 | 0.94 | no | 0.0086 | 0.0090 | 0.005 | 0 | 0 | within 0.1 dB | as expected |
| coarse-14 | 224 to 239 | 3.44 | 1.00 | no | 0.0094 | 0.0112 | 0.013 | 0 | 0 | within 0.1 dB | as expected |
| coarse-15 | 240 to 255 | 3.44 | 0.91 | no | 0.0064 | 0.0086 | 0.021 | 0 | 0 | within 0.1 dB | as expected |
| residual-0 | 0 to 255 | 15.90 | 0.83 | no | 0.0115 | 0.0139 | 0.054 | 0 | 0 | within 0.1 dB | as expected |
| residual-1 | 0 to 255 | 16.00 | 0.99 | no | 0.0102 | 0.0096 | 0.018 | 0 | 0 | within 0.1 dB | as expected |
| residual-2 | 0 to 255 | 16.00 | 0.80 | no | 0.0122 | 0.0121 | 0.025 | 0 | 0 | within 0.1 dB | as expected |
| residual-3 | 0 to 255 | 12.00 | 0.82 | no | 0.0089 | 0.0085 | 0.020 | 0 | 0 | within 0.1 dB | as expected |
| fringe-alternate | 61 to 251 | 8.43 | 1.00 | no | 0.0112 | 0.0139 | 0.008 | 0 | 0 | within 0.1 dB | as expected |
| fringe-positive | 23 to 247 | 8.41 | 1.00 | no | 0.0100 | 0.0112 | 0.024 | 0 | 0 | within 0.1 dB | as expected |
| fringe-5hz | 16 to 234 | 8.37 | 5.00 | no | 0.0073 | 0.0087 | 0.012 | 0 | 0 | within 0.1 dB | as expected |
| fringe-none | 5 to 249 | 8.40 | 0.00 | no | 0.0092 | 0.0096 | 0.026 | 0 | 0 | within 0.1 dB | as expected |
| inverted | 3 to 245 | 8.45 | 0.97 | yes | 0.0066 | 0.0085 | 0.016 | 0 | 0 | within 0.1 dB | as expected |
| inverted-residual | 0 to 255 | 15.90 | 0.94 | yes | 0.0072 | 0.0078 | 0.023 | 0 | 0 | within 0.1 dB | as expected |
| control-inversion-unset | 27 to 251 | 8.37 | 1.00 | stimulus only | 10.7858 | 10.7911 | 143.750 | 0 | 0 | loss | as expected |
| control-beyond-limit | 0 to 255 | 16.00 | 1.00 | no | 83.6771 | 76.6479 | 93.882 | 32 | 0 | loss | as expected |
| control-no-lo-terms | 12 to 243 | 8.44 | 0.98 | no | 12.1379 | 12.1451 | 124.877 | 0 | 0 | loss | as expected |

Worst loss of the cases that must pass: 0.0150 dB at the beam (before the gain) and 0.0181 dB at the 8-bit output, against the specification's limit of 0.1 dB. The coarse cases covered 256 of the 256 coarse delays. Every case ended as expected.

The three control cases are expected to lose coherence and show that the measurement detects a wrong LO sign, a residual beyond the limit and missing LO terms. Not covered by this run: delay rates (tau1 and tau2 are zero, so no coarse delay changes within a case), gains other than 540, and saturation in the requantizer.
