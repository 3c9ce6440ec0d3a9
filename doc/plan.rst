Limpet-CSP design specification
===============================

Limpet-CSP is the real-time correlator, calibration and Doppler block of the
UWB MIMO channel sounder receiver. It takes eight complex 4-bit samples per
clk_core cycle, averages 16 periods of each sequence of a 256-chip Golay
pair, correlates the averages into a 256-lag complex impulse response,
removes the system response with an 8-tap complex FIR, corner-turns 32
selected cells over 16 snapshots for a 16-point Doppler DFT, and streams every
result to the host link on a 32-bit valid/ready port. It is one flat level,
``limpet``, in sky130hd with ten of the kit's SRAM macros, closed at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold with 5% OCV. The ports,
registers and records are given in Limpet-CSP interface.

Dwell schedule
--------------

A link dwell is 34 periods of 32 cycles, 1,088 cycles. The dwell counter
``dwell_cycle`` runs from 0 to 1087 and wraps, freely from the release of
rst_core_n. Period 0 is the prefix of A, periods 1 to 16 are summed, period
17 is the prefix of B and periods 18 to 33 are summed.

The three stages of the data path work on three links at once:

.. list-table::
   :header-rows: 1

   * - dwell
     - averager
     - correlator
     - calibration and output
   * - n
     - link n into set X = n mod 2
     - link n-1 from set Y
     - link n-1, tail of link n-2 in cycles 0 to about 40

Link tag
~~~~~~~~

Every link carries a tag of 36 bits from the sequencer through the
correlator and the calibration FIR to the Doppler engine and the output.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [3:0]
     - link
     - index in the link table
   * - [11:4]
     - select
     - sw_sel value of the link
   * - [31:12]
     - sweep
     - sweep number since run was set; snapshot = sweep mod 16, frame = sweep / 16
   * - [32]
     - damaged
     - adc_valid was low in a summed period
   * - [33]
     - sweep_done
     - last link of a complete sweep
   * - [34]
     - run_end
     - no further link follows this one
   * - [35]
     - aborted
     - the link was cut by an abort

Arithmetic
----------

Samples are 4-bit two's complement, I in the low nibble. A cycle with
adc_valid low contributes 0 to the sums.

Averager
~~~~~~~~

For each sequence the averager sums 16 periods, x[n] = sum over p of s_p[n],
n = 0..255, separately for I and Q. The sum of 16 values in -8..7 lies in
-128..112, so it fits 8 bits without overflow. Averaging macro m (m = 0..3 of
a set) holds samples 2m and 2m+1 of each group of eight. Word w holds chips
8w + 2m and 8w + 2m + 1 of A for w = 0..31, and of B at w + 32, as
{Q[2m+1], I[2m+1], Q[2m], I[2m]} from bit 31 down to bit 0.

Golay pair
~~~~~~~~~~

With k = (k7 ... k0) in binary and s(k) = k0k1 xor k1k2 xor ... xor k6k7,
chip k of A is (-1)^s(k) and chip k of B is (-1)^(s(k) xor k7). The sum of
the two cyclic autocorrelations is 512 at lag 0 and 0 elsewhere.

Correlator
~~~~~~~~~~

h[l] = sum over k = 0..255 of x_A[(k + l) mod 256] a[k] + x_B[(k + l) mod 256] b[k]

for l = 0..255, separately for I and Q. The magnitude is at most
512 x 128, so h fits 18 bits.

Calibration FIR
~~~~~~~~~~~~~~~

y[L] = sum over t = 0..7 of c[t] h[(L + t) mod 256], complex, with c[t] from
COEF[t]. The sum is kept exactly in 38 bits. The output is
(y + 2^(shift-1)) >> shift for shift > 0 and y for shift = 0, with an
arithmetic shift, saturated to -32768..32767 in I and Q separately.

Doppler DFT
~~~~~~~~~~~

For cell c the entries of snapshots s = 0..15 form x_s. The engine computes

X[k] = sum over s of x_s (wr[sk mod 16] + j wi[sk mod 16]), k = 0..15,

with wr[m] = round(16384 cos(2 pi m / 16)) and wi[m] = round(-16384 sin(2 pi m / 16)),
rounded half away from zero. The sum is kept exactly in 36 bits, and the
result is (X + 2^17) >> 18, saturated to 16 bits in I and Q.

Result FIFO depth
-----------------

The worst burst into the FIFO with a host that never stalls comes at a link
boundary at LAGS = 16. The FIR needs h[L + 7] for y[L], so 23 outputs of
link n remain after its last pass and leave one in four cycles, while the
first output of link n+1 comes about 128 cycles after that pass. The gap
between the two link records is about 36 cycles. Into it go the trailer of
link n, two cell records of 18 words and the header of link n+1, 38 words at
up to one word a cycle (75 Mwords/s). The host takes 50 Mwords/s, so in the
507 ns of the burst it removes about 25 words and 13 are left. The two-flop
synchronizers hide up to three cycles of each clock from the other side,
about four more words, and one entry is always kept for a trailer. That is
about 18 entries, and we use 32, the next power of two, so a burst can also
meet a host that pauses for about 12 words. At LAGS = 32 link words come at
37.5 Mwords/s, below the host's rate, and the gaps are longer.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - relation
   * - clk_core
     - 13.333 ns
     - 0.40 ns
     - ADC word clock
   * - clk_cfg
     - 26.667 ns
     - 0.80 ns
     - clk_core divided by two outside the block, rising together with it,
       timed synchronously
   * - clk_host
     - 20.000 ns
     - 0.60 ns
     - asynchronous to both
   * - scan_clk
     - 40.000 ns
     - 1.20 ns
     - shift only

Hold uncertainty is 50 ps on every clock. The modes are ``func`` and
``shift``. In shift, scan_mode = 1 is the only case analysis, the clock mux at
each root selects scan_clk and every clock gate passes the clock through its
test enable (scan_en). In func both scan_mode and scan_en are held at 0.

Each domain has its own active-low reset, asserted asynchronously and
released through ``limpet_reset_sync`` on the second rising edge of its
clock. Flops whose outputs cross between clk_cfg and clk_core (every
configuration register, and busy, the STATUS flags and the counters in the
sequencer) take a second output of the synchronizer whose assertion is also
on a clock edge, so these flops only change on a timed edge. The reset
synchronizers are bypassed while scan_mode is 1. The outcome of each reset
alone is given in Limpet-CSP interface. The order used at the result FIFO
when one side is reset (stop the other side, drain, clear, release, allow)
follows the one in the TileLink RegisterCrossing change.

clk_host crossings are the result FIFO's Gray pointers, its data read by the
host side and the reset-crossing flags, all through two-flop synchronizers
and bounded by set_max_delay without clock groups. clk_cfg to clk_core paths
are single-cycle synchronous paths. The two trees share no path inside the
block, so their hold needs buffers (DR-18).
