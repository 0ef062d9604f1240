.. ---------------------------------------------------------------------------
.. chip_clock_trunks.rst : clock insertion attempt with hand-built trunks
.. ---------------------------------------------------------------------------

=====================================================
Chip: clock insertion attempt with hand-built trunks
=====================================================

1. Result
=========

The chip's clocks were rebuilt with matched trunks of their own to the
twelve partition clock pins, the top registers' trees built apart from them
by the tree builder, a short buffered feed from the ref_clk pad to the
generator and a tree of its own for the 32 falling-edge ADC capture flops.
On that layout the project's clock tree check passes at every corner and
flat timing passes in both modes. Sign-off's slack check fails on it by
0.034 ns (setup) and 0.018 ns (hold), and the attempt is not taken into the
design. The changes are kept as runs/chip_clock_trunks.patch (written by
``git diff`` from the attempt's working tree on commit ``c0c0e1c``).

2. Structure
============

- One H-tree of sg13g2_inv_16 for each of clk_core, clk_div2 and clk_div4,
  placed from the partition pins' locations in three lanes 8 um apart
  outside the partitions' halo, about 600 um between cells, with the same
  cells on all three trunks. The tree builder is given only the root nets,
  so the trunks are not buffered again.
- Each clock mux drives only its trunk root and a top root buffer, from
  which the tree builder builds the top registers' tree. The top trees are
  then delayed to one target 0.95 ns after the partition pins' mean.
- An inverter pair feeds the generator from the ref_clk pad (0.41 to
  0.14 ns at the slow corner), and the scan bypass of the ADC and host
  muxes gets a buffer of its own.
- The ADC falling-edge flops hang on a tree of their own at the ADC mux,
  and the rising tree is delayed to within 0.35 ns of them.

3. Figures
==========

The project's clock tree check, on the parasitics that sign-off extracts
(``make clock-tree-bsr_top`` on the attempt's layout, ns):

.. table:: Clock tree check, hand-built trunks against the design

   =========================================  ==================  ==================
   figure (limit)                             hand-built trunks   design (c0c0e1c)
   =========================================  ==================  ==================
   top registers, slow (3.5)                  2.87 to 3.04        3.58 to 3.92
   partition registers, slow (5.9)            3.15 to 3.37        3.84 to 4.03
   worst domain skew, slow (0.6)              0.43                0.34
   adc_clk skew, slow / typical / fast (0.6)  0.30 / 0.13 / 0.06  -0.67 / -0.44 / -0.28
   twelve pins, slow / typical / fast (0.1)   0.099 / 0.071       0.093 / 0.076
                                              / 0.056             / 0.117
   flat hold, fast, func / shift              +0.009 / +0.010     +0.010 / +0.004
   =========================================  ==================  ==================

Sign-off on the same layout (``signoff run --only clocks,slack,electrical,routing``)
passed clocks, electrical and routing and failed slack:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.033872 ns (at least 0), scan_in[7] to
        u_channel_3/scan_in[1]; 1 of 12673 endpoints miss
   fail hold/shift/slow_1p08V_125C: -0.017973 ns (at least 0),
        u_host_link.u_inbound.read_gray[3]$_DFFE_PN0P_/Q to
        u_host_link.u_inbound.g_read_sync[3].u_sync.u_stage0/D; 3 of 12648 endpoints miss

4. Diagnosis
============

Sign-off's timer puts clk_div2 at the u_channel_3 pin 1.09 ns after the
ref_clk edge at the slow corner, through six sg13g2_inv_16 stages of 0.03 to
0.05 ns each. The layout tool's timer, on the same database and the same
SPEF (sign-off's own file read into it), puts the pin about 0.85 ns later,
and reads +0.806 ns of setup on the scan_in[7] path that sign-off fails.
Every target of the attempt (the top trees' lead over the pins, the ECO's
pin balance) was set from the layout tool's figure, so in sign-off the top
registers end too late against the partitions. On the design's own trees
the two timers agree (functional setup +0.401 ns in both). The cause of the
disagreement on the hand-built trunk nets was not traced in this pass.
A first build of the attempt, tuned on the flow's older parasitics with a
lead of 0.62 ns, missed the domain skew at the slow corner (clk_core 0.76,
clk_div2 -0.77 ns) and flat hold at the fast corner (-0.066 ns).

5. Checks run and not run
=========================

Run: the clock tree check, flat timing and the ECO record of the attempt,
and sign-off's clocks, slack, electrical and routing groups. Not run: the
full sign-off, equivalence with the inverter pairs in the clock paths, DRC
and LVS.
