Run 5: first whole sign-off
===========================

The whole sign-off ran in both modes at every corner on the first routed
layout with no router DRC (eco6 in the layout notes, before the port
buffers), with the sources of commit 3c56516. It took 33 minutes. 23 checks passed and six
failed:

.. code-block:: text

   FAIL  electrical   port_buffers: 82 ports meet logic with no buffer or pad between
   FAIL  drc          rule/M6.W.2: 31 of 'Max. vertical width of M6 : 640nm' at (185.47, 126.33) ...
   FAIL  ir           drop/VDD: 5.0824 % (at most 3), 35.6 mV at u_rx_queues.u_cmd_ram_high.u_macro
                      drop/VSS: 5.1199 % (at most 3), 35.8 mV at u_tx_queues.u_rsp_ram.u_macro
   FAIL  sdc          input_delay/shift: scan_in[0] ...: no [[timing.port]] gives input_ns
   FAIL  constrained  input_delay/func: 16 inputs have no set_input_delay: scan_in[0] ...
   ERROR record       runs/signoff.csv has no row for weaver_tldl

Passed: lock, design, bench, coverage (lines 98.9%, branches 97.3%),
mutants (26 of 30, 18 of 20), gatesim, size, structure, crossings, equiv,
rtl, placement, macros, grid, routing, parasitics, corners, slack (setup
+65.9 ps, hold +9.8 ps), clocks, exceptions, power (246.7 mW), lvs and
goals (24.98 GB/s each way).

Diagnosis and fixes:

- Ports: every port now has a buffer, kept through repair (run 4).
- The scan ports had no constraint in functional mode and no budget in the
  limits for shift. The functional constraints bound them as untimed ports,
  and the sign-off configuration states the shift constraints' 2 ns as
  their budget.
- M6.W.2: the markers are the 1.5 um tall M6 patches of the via stacks that
  feed the rails from M9. The deck ran on 66 of the 330 windows, so there
  are more.
- IR: every standard cell is within 7.4 mV (1.06%). Only the 32x46
  register-file macros drop 34 to 36 mV, about 14 ohm from the bumps at the
  1.8 mW that sign-off adds for each macro. Their supply reaches them
  through thin M5 straps.
- record: the figures are recorded by the last whole run.

The crossing search in an earlier partial run had found the link state
decoded from two state bits driving synchronizer first stages. That was
fixed in the RTL before this run (commit 5964c12).
