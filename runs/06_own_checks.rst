.. ==========================================================================
.. 06_own_checks.rst
.. Scan shift, reset and extraction set-up checks
.. ==========================================================================

=============================================
Run 06: scan shift, reset and extraction
=============================================

Three of the project's own checks were run for the first time. The scan
shift and reset checks simulate in four states, with cells read from the
slow Liberty and a clock gate model taken from the library's state table.
The placed netlists were rebuilt by make before the runs and have the
slack and chain lengths of runs 02 and 04.

The results are listed below, with the wall time of each make target.

.. table:: Results

   ========================  =========================================  ========================  ========
   Make target               Input                                      Result                    Time s
   ========================  =========================================  ========================  ========
   check-scan-shift-lane     placed lane netlist, 4 chains              pass                      5
   check-scan-shift-top      placed top netlist and lane netlist, 20    pass                      11
   check-reset-x-rtl         RTL of the whole design                    pass                      4
   check-reset-x-synth       synthesized top and lane netlists          pass                      6
   check-reset-x-placed      placed top and lane netlists               FAIL, 18 of 30 outputs    6
   check-extraction          platform RC file and extraction rules      FAIL, 17 faults           15
   ========================  =========================================  ========================  ========

1. Scan shift
=============

With ``scan_en`` and ``test_mode`` high and both clocks at the 40 ns shift
period, a separate LFSR sequence is shifted into every chain. Each
``scan_out`` showed its sequence after exactly the length in the stitching
report: 929, 928, 929 and 928 shifts in the lane, the same for the sixteen
lane chains at the top, and 1,636, 1,635, 1,635 and 598 for chains 16 to 19.

The check was seen to fail on two altered netlists. In a top netlist whose
101st flop of chain 17 took its scan input from the 99th, it gave::

   FAIL chain 17: pattern out after 1634 shifts (1 hits), expected 1635

In a lane netlist with one scan input of chain 2 tied low, it gave::

   FAIL chain 2: pattern never out, expected after 929 shifts

2. Reset
========

All inputs are held at idle values in functional mode while both resets
are asserted for 16 cycles and released, and the control outputs are
sampled at every falling clock edge from the fourth cycle of reset to 256
cycles after release (476 samples). The data outputs are not judged,
because the interface defines them only with their transfer.

The RTL and the synthesized netlists pass. On the placed netlists,
``scan_out`` is unknown in every sample for 18 of the 20 chains::

   FAIL scan_out[0]: unknown in 476 of 476 samples, first at 29.732 ns, last value x
   RESET X FAIL 18 of 30 control outputs

The RTL ties ``scan_out`` low, and stitching connects it to the last flop
of each chain. Those 18 chains end on data registers without a reset that
hold their value while disabled, such as
``u_work_queue.items[0][51]`` (lane chain 0) and
``u_load_spine.g_port[0].port_data[141]`` (chain 16). Chains 17 and 19 end
on ``u_reset_sync.stage_two`` and ``u_ahb_slave.error_second``, which are
reset, and pass. Either stitching ends every chain on a register with an
asynchronous reset, or each ``scan_out`` is gated with ``test_mode``. No fix
has been made yet.

The check was seen to fail on a copy of the RTL whose ``pix_valid``
register had lost its reset::

   FAIL pix_valid: unknown in 476 of 476 samples, first at 29.732 ns, last value x

3. Extraction set-up
====================

The check reads the flow scripts for the layer RC file and the extraction
rules they load, and holds both to the kit's technology LEF. It compares
the platform's LEF with the kit's, the rules' layers with the LEF's stack,
and the RC file's layers with the LEF's routing and cut layers. Test wires
of 100 um, one on each routing layer, and one via on each cut layer are
then extracted with each rules file, and the RC file's values are read
back from the estimator. Resistance must lie within a factor of 2 of the
LEF's and capacitance within a factor of 3.

The extraction rules pass. Their extracted values against the LEF are
given below.

.. table:: Extraction rules against the LEF

   ==========  ============  ============
   Layer       R ratio       C ratio
   ==========  ============  ============
   Metal1      0.82          1.25
   Metal2-5    0.86          0.82-0.88
   TopMetal1   0.87          0.76
   TopMetal2   0.77          0.70
   Vias        1.00
   ==========  ============  ============

The platform's layer RC file fails, and the table below lists its values
as the estimator holds them. TopMetal1 and TopMetal2 are not set, so the
estimator holds zero for them, although the top routes signals on
TopMetal1. Every via has a tenth of the LEF's resistance, which points to
a unit slip in the file. The single wire RC for placement is also outside
the span of the signal layers (2.07 and 2.49 ohm/um against at most 1.03).

.. table:: Layer RC file against the LEF

   ==========  ==========  =========  ===========  =========
   Layer       R ohm/um    R ratio    C fF/um      C ratio
   ==========  ==========  =========  ===========  =========
   Metal1      8.546       10.13      1e-07        1.5e-06
   Metal2      2.535       4.92       0.1691       1.8
   Metal3      1.543       3.00       0.1828       2.0
   Metal4      0.6314      1.23       0.1665       1.8
   Metal5      0.6841      1.33       0.0857       0.97
   TopMetal1   0           0          0            0
   TopMetal2   0           0          0            0
   ==========  ==========  =========  ===========  =========

The vias are set to 2 ohm a cut (Via1 to Via4), 0.4 ohm (TopVia1) and
0.22 ohm (TopVia2), a tenth of the LEF's 20, 4 and 2.2 ohm.

Sign-off extracts with the rules, so its parasitics are not affected. The
flow's placement and global-route estimates are, until the project has a
layer RC file of its own. The flow's extraction after the RC file is read
was also tried, and its via resistance stays at the LEF's.

The check was seen to pass on a copy of the platform whose RC file held
the LEF's values, and to fail on a copy whose rules had Metal 6 and
Metal 7 swapped (six faults of width and stack) and on one with every
resistance of the rules multiplied by 1,000::

   FAIL extraction: rcx_patterns.rules: Metal2 wire resistance (ohm/um) is 440.9 against the LEF's 0.515 (8.6e+02 x)

4. Not checked
==============

The simulations have no delays, so hold in shift is left to sign-off.
The reset check drives idle inputs only. The contact layer below Metal1
is not extracted and is not checked. The extraction test wires are lone
wires over the substrate, so coupling is not compared with the LEF, and
the flow's scaling of capacitance by corner is not checked.
