# Model one-second correlation

The bit-exact model ran 29297 spectra from ADC words through the calibration correlator for each variant below. Every input carries noise and the common component 10 dB below it at its programmed delay, and every antenna has its own drifting LO phase. The calibration beam (beam 0) carries the LO phase polynomials alone, so the programmed delays stay in the correlation against reference input 0. The delay of each input is fitted to the phase slope of its accumulated cross spectrum (bins 1 to 511) and added to the reference input's programmed delay.

Command: `make model-correlation`

Commit: `98bd21f1419a0dc688e2c34f987d456ba05e5a8c`

Phasor generator source: `model/src/phasor.cpp`

| Variant | Spectra | Frozen | Worst error (samples) | Amplitude spread | Run time (s) | Expected | Result |
|---|---|---|---|---|---|---|---|
| drifting-lo | 29297 | yes | 0.0046 | 0.991 | 217 | within 0.02, spread 0.9 | as expected |
| drifting-lo-inverted | 29297 | yes | 0.0045 | 0.994 | 213 | within 0.02, spread 0.9 | as expected |
| control-no-lo-terms | 29297 | yes | 0.0459 | 0.028 | 215 | fails a criterion | as expected |

## drifting-lo

| Input | Programmed (samples) | Recovered (samples) | Error (samples) | Coherence | Amplitude (LSB^2) |
|---|---|---|---|---|---|
| 0 | 10.0000 | 10.0000 | +0.0000 | 1.000 | 897.7 |
| 1 | 12.3700 | 12.3708 | +0.0008 | 0.999 | 81.6 |
| 2 | 3.6100 | 3.6146 | +0.0046 | 0.999 | 81.9 |
| 3 | 25.0200 | 25.0203 | +0.0003 | 0.999 | 81.9 |
| 4 | 41.5000 | 41.5014 | +0.0014 | 0.999 | 81.6 |
| 5 | 7.9300 | 7.9311 | +0.0011 | 0.999 | 81.6 |
| 6 | 58.2500 | 58.2499 | -0.0001 | 0.999 | 81.3 |
| 7 | 33.3000 | 33.3010 | +0.0010 | 0.999 | 81.5 |
| 8 | 19.7100 | 19.7111 | +0.0011 | 0.999 | 81.7 |
| 9 | 2.0800 | 2.0834 | +0.0034 | 0.999 | 81.6 |
| 10 | 47.4400 | 47.4359 | -0.0041 | 0.999 | 81.6 |
| 11 | 29.9900 | 29.9899 | -0.0001 | 0.999 | 81.5 |
| 12 | 14.5600 | 14.5610 | +0.0010 | 0.999 | 81.6 |
| 13 | 36.8000 | 36.7989 | -0.0011 | 0.999 | 81.8 |
| 14 | 52.1300 | 52.1337 | +0.0037 | 0.999 | 81.2 |
| 15 | 21.0000 | 20.9981 | -0.0019 | 0.999 | 81.4 |

## drifting-lo-inverted

| Input | Programmed (samples) | Recovered (samples) | Error (samples) | Coherence | Amplitude (LSB^2) |
|---|---|---|---|---|---|
| 0 | 10.0000 | 10.0000 | +0.0000 | 1.000 | 897.8 |
| 1 | 12.3700 | 12.3707 | +0.0007 | 0.999 | 81.7 |
| 2 | 3.6100 | 3.6081 | -0.0019 | 0.999 | 81.6 |
| 3 | 25.0200 | 25.0169 | -0.0031 | 0.999 | 81.6 |
| 4 | 41.5000 | 41.4970 | -0.0030 | 0.999 | 81.5 |
| 5 | 7.9300 | 7.9303 | +0.0003 | 0.999 | 81.6 |
| 6 | 58.2500 | 58.2513 | +0.0013 | 0.999 | 81.2 |
| 7 | 33.3000 | 33.3006 | +0.0006 | 0.999 | 81.6 |
| 8 | 19.7100 | 19.7113 | +0.0013 | 0.999 | 81.6 |
| 9 | 2.0800 | 2.0795 | -0.0005 | 0.999 | 81.4 |
| 10 | 47.4400 | 47.4408 | +0.0008 | 0.999 | 81.6 |
| 11 | 29.9900 | 29.9886 | -0.0014 | 0.999 | 81.5 |
| 12 | 14.5600 | 14.5591 | -0.0009 | 0.999 | 81.7 |
| 13 | 36.8000 | 36.8006 | +0.0006 | 0.999 | 81.5 |
| 14 | 52.1300 | 52.1293 | -0.0007 | 0.999 | 81.3 |
| 15 | 21.0000 | 20.9955 | -0.0045 | 0.999 | 81.6 |

## control-no-lo-terms

| Input | Programmed (samples) | Recovered (samples) | Error (samples) | Coherence | Amplitude (LSB^2) |
|---|---|---|---|---|---|
| 0 | 10.0000 | 10.0000 | +0.0000 | 1.000 | 897.5 |
| 1 | 12.3700 | 12.3708 | +0.0008 | 0.999 | 81.6 |
| 2 | 3.6100 | 3.6300 | +0.0200 | 0.954 | 12.5 |
| 3 | 25.0200 | 25.0152 | -0.0048 | 0.952 | 12.5 |
| 4 | 41.5000 | 41.5016 | +0.0016 | 0.999 | 70.0 |
| 5 | 7.9300 | 7.9289 | -0.0011 | 0.998 | 70.0 |
| 6 | 58.2500 | 58.2959 | +0.0459 | 0.511 | 2.7 |
| 7 | 33.3000 | 33.2596 | -0.0404 | 0.436 | 2.2 |
| 8 | 19.7100 | 19.7045 | -0.0055 | 0.997 | 52.0 |
| 9 | 2.0800 | 2.0845 | +0.0045 | 0.997 | 52.0 |
| 10 | 47.4400 | 47.4347 | -0.0053 | 0.977 | 17.2 |
| 11 | 29.9900 | 29.9875 | -0.0025 | 0.973 | 17.1 |
| 12 | 14.5600 | 14.5662 | +0.0062 | 0.982 | 19.3 |
| 13 | 36.8000 | 36.7950 | -0.0050 | 0.981 | 19.4 |
| 14 | 52.1300 | 52.1409 | +0.0109 | 0.970 | 16.2 |
| 15 | 21.0000 | 20.9866 | -0.0134 | 0.974 | 16.1 |

The reference input's delay is taken as known, so its own row is exact by construction. Coherence is the magnitude of the fitted sum against the sum of magnitudes, and amplitude is the fitted sum per spectrum and bin in units of the 8-bit cut. The amplitude spread is the smallest amplitude of inputs 1 to 15 against the largest, and a variant passes when every error is within 0.02 sample and the spread is at least 0.9. Without LO terms the amplitude of inputs on other antennas than the reference falls with the LO rate difference, and the delay fit loses precision but does not always fail, because a constant phase does not move the fitted slope. Not covered by this run: delay polynomials in the calibration beam, shifts other than 15, and integrations longer than one second.
