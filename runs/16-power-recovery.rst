Power on the workload
=====================

Release 1.2 gates the clocks of the SRAM ports and of the idle register
groups (*Florissant-RRS specification*, Power and clock gating). This record
gives the power of release 1.1 that set the plan, the trial layouts that set
the clock tree for it, and the figures of the release.

Release 1.1
-----------

``make power-table`` read the sign-off output of the release run of release
1.1 (commit 9f33591): the typical corner, with the activity of the locked
workload from 61,337 to 173,758 ns. The parts are the sign-off's figures.

.. list-table::
   :header-rows: 1

   * - part
     - mW
     - where it goes
   * - macros
     - 45.31
     - 21.0 mW added by the sign-off, 3 mW per SRAM; 24.24 mW of clock-pin
       internal power, 1.54 mW on each pin of a 256x32 macro and 2.21 mW on
       each of a 512x32, clocked every cycle
   * - sequential
     - 18.31
     - 3,680 registers clocked every core cycle take 14.35 mW, and 2,972 of
       them change in fewer than 4 % of cycles (11.08 mW)
   * - clock network
     - 12.83
     - 11.74 mW of tree buffers, 1.09 mW of 327 clock gates
   * - combinational
     - 8.91
     -
   * - total
     - 85.36
     -

The SRAM ports' selection rates on the workload:

.. code-block:: text

   instance                         port  selected  clock pulses  clock pin (mW)
   g_bank[0..4].u_bank.sram.memory     0     0.666          1.00            1.54
   g_bank[0..4].u_bank.sram.memory     1     0.000          1.00            1.54
   u_history.memory[0].sram.memory     0     0.110          1.00            2.21
   u_history.memory[0].sram.memory     1     0.000          1.00            2.21
   u_history.memory[1].sram.memory     0     0.057          1.00            2.21
   u_history.memory[1].sram.memory     1     0.000          1.00            2.21

An idle register on the free-running tree took 3.75 uW and an idle one behind
a closed gate 0.08 uW. The largest groups clocked every cycle:

.. code-block:: text

   group                                 registers  change rate  power (mW)  gated
   g_bank[*].u_bank.balance                    320        0.083        1.36     no
   g_bank[*].u_bank.kill                       280        0.000        1.06     no
   g_bank[*].u_bank.occupancy                  280        0.000        1.06     no
   g_bank[*].u_bank.fetch                      240        0.055        0.98     no
   g_bank[*].u_bank.ring_node.ring_out         238        0.000        0.90     no
   g_bank[*].u_bank.blank                      200        0.000        0.76     no
   u_queue.entry[*]                            192        0.008        0.62     no
   g_bank[*].u_bank.persist_count              160        0.000        0.61     no
   (8 other ring stages of 51)                  51        0.000   0.19 each     no
   g_bank[*].u_bank.read*, load*               255        0.000        0.96     no

The change rate is output changes per core cycle. The plan and the groups
left ungated are in the specification. SRAM figures rest on the
typical-only SRAM views and are estimates.

Clock tree with gates
---------------------

Gating took about 8,500 of the 9,237 ``core_clk`` sinks behind gates, and
the tree of release 1.1's flow no longer held. The trial layouts below were
built from the RTL of this release. Tree figures are over every ``core_clk``
sink at ss with OCV (``make check-clock-tree``); those marked "tree stage"
were read on the database of the tree stage with placement parasitics.

.. list-table::
   :header-rows: 1

   * - trial
     - insertion
     - skew
     - other figures
   * - release 1.1's flow, SRAM gates where the builder put them
     - 4.101 ns
     - 1.379 ns
     - output hold of the lanes in shift -0.125 ns; port skew 1.00 ns
   * - builder's trees behind gates, SRAM gates at their pins (tree stage)
     - 4.067 to 4.242 ns
     - 1.25 to 1.50 ns
     -
   * - gates of at most 32 registers within 120 um driving them directly
     - 3.462 ns
     - 0.599 ns
     - clock-pin slew at tt 364.6 ps on 4,025 pins; clock 10.63 mW
   * - a clkbuf_16 behind every gate, 25 registers within 100 um (tree stage)
     - 3.540 to 3.622 ns
     - 0.55 to 0.61 ns
     - three buffer lists
   * - every gate direct, ten registers within 50 um, strong tree cells only
     - 3.466 ns
     - 0.678 ns
     - slew 158.9 ps on 20 pins; clock 14.31 mW
   * - every gate direct, eight within 40 um, strong tree cells only
     - 3.361 to 3.368 ns
     - 0.529 to 0.535 ns
     - slew 142.5 ps; clock 15.59 mW
   * - the same after the queue entries were packed
     - 3.538 ns
     - 0.551 ns
     - the builder's default cells read 3.08 ns at the 99th percentile at the
       tree stage
   * - default tree cells, launch branch set after the tree (release)
     - 3.175 ns
     - 0.480 ns
     - duty distortion -0.027, +0.002, +0.015 ns at ss, tt, ff; slew 131.4 ps;
       clock 15.93 mW

Three causes stood behind the deep tree:

- The SRAM port gates were placed by the bounding box of the macro pin,
  which is the macro's, so they sat at the middle of its edge and drove 200
  to 340 um of gated wire. One read 1.14 ns from its clock input to the pin.
  They are now placed at the pin's own shape, outside the 10 um halo.
- The builder gives a gated net of about 20 registers two levels of its own,
  0.6 to 0.95 ns behind the gate, and holds every free register back to
  match. With one gate for every eight registers driving them itself, the
  branch is the gate's own delay.
- The builder's result moves by up to 0.3 ns with any change of the cells
  around it. The same RTL and settings gave 3.368 ns before the queue
  entries were packed and 3.538 ns after, and a second ``clkbuf_2`` in the
  launch branch moved it by 0.27 ns. The launch branch is therefore placed in
  full before the tree and its delay and trim are set after it, where they
  cannot move the tree. The strong cells that the builder was held to on
  the earlier layouts are no longer named.

Direct drive costs clock power: each of the 1,875 gates is clocked every
cycle at about 4 uW, and the clock network takes 15.93 mW against 12.83 mW on
release 1.1. A gate with a clkbuf_16 behind it would serve 25 registers, but
took insertion over the specification's 3.5 ns on every layout tried.

Excused timing violations
-------------------------

The timed release simulation of release 1.1 (commit 9f33591) recorded 82
timing violations at ss and 37 at ff and excused them by time alone. The
report of ``make sim-release`` now excuses a violation only by its class
together with its check and the role of its cell in the netlist, each pair
with a written reason, and fails on any other. On that run's outputs every
violation falls into a listed pair (ss and ff):

- Before the first release (4 and 0): setup at ``head_gate`` and
  ``tail_gate`` of four bank links, whose enables settle from unknown to 0
  inside the setup window of the first clock edge at the gates.
- Within two periods of an assertion (65 and 33): setup at gates that the
  core reset holds open (``readout_gate``, ``enable_gate``,
  ``counter_gate``, ``capture_gate`` and ``config_gate``, 54 and 30), at the
  bank SRAMs (9 and 3) and at the ``tx_fclk`` gate (2 and 0, 4 ps short, the
  case of review row M6).
- At synchronizer flops (13 and 4): removal at both flops of the core reset
  synchronizer (10 and 4), and setup at the frame FIFO's first flop that
  samples the core reset on ``rx_fclk`` (3 and 0).

A gate held open by the reset is open in every cycle of the reset, so an
assertion's edge changes nothing that its registers hold at the release. The
run has no traffic and no metastability, so violations that need either are
not produced. The check was seen to fail on copies of the ss table with one
added row of another check or cell role (removal at an ordinary reset flop,
setup at a gate that the reset does not hold open, setup at a history SRAM,
a width check at a bank SRAM).
