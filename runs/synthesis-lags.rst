Cell count and LAGS
===================

The first full synthesis decided LAGS, which sets the lags per correlator
pass and the complex multiply-accumulates of the calibration FIR. Both runs
used flow/synth.tcl (read_slang, flat synthesis, the ABC delay script at
ss_100C_1v60) on the same RTL, with LAGS overridden for the second.

.. list-table::
   :header-rows: 1

   * - LAGS
     - cells (with 10 macros)
     - standard-cell area (um2)
     - chip area (um2)
   * - 16
     - 59,841
     - 483,117
     - 2,577,894
   * - 32
     - 94,081
     - 716,099
     - 2,810,877

The estimate in the requirements is about 38,000 cells, so LAGS is 16. Both
counts are well over the estimate. The units of the hierarchical synthesis at
LAGS = 16 were: correlator 21,293, calibration 26,393, Doppler engine 9,957,
configuration 6,361, output about 3,980, averager 1,820 and sequencer 1,215.
The calibration FIR is the largest overrun (7,000 estimated). The delay
script roughly doubles the cell count of its multipliers against an area
mapping, while their area grows much less: a plain area mapping of the same
RTL gave 44,368 cells and 452,534 um2.

Later RTL changes moved the count at LAGS = 16 to 58,777 and then 62,633
(runs/README.rst). The overrun stands in signoff/pending (locked_cells).
