Early sign-off of the constraints
=================================

The functional and shift constraints were first judged by an early sign-off
run on the synthesized netlist of commit d090bbb, which has no taps and no
scan chains yet::

   signoff run signoff/stage2_checker.toml --early <synthesized netlist>

Lock, exceptions and constrained passed. The sdc check failed on ports that
the constraints drive or time but that no port entry of the sign-off
configuration covered::

   fail driver/func: cfg_rst_n, clk, rst_n: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
   fail input_delay/shift: fault_ready, inval_data[0], inval_data[10] and 653 more: no [[timing.port]] gives input_ns
   fail output_delay/shift: cfg_phase, fault_data[0], fault_data[100] and 398 more: no [[timing.port]] gives output_ns
   fail load/shift: cfg_phase, m_axi_araddr[10], m_axi_araddr[11] and 95 more: no [[timing.port]] gives load_ff

Diagnosis
---------

The locked limits give port entries for the functional ports in the
functional mode only, for the scan ports in the shift mode only, and none
for the clock and reset inputs. Leaving those ports free is not a way out:
a second run with the drivers, delays and loads removed from a scratch copy
of the constraints failed the other way, since every input needs a driving
cell and every port a delay in every mode::

   fail driver/func: cfg_rst_n, clk, rst_n: no set_driving_cell for both edges, min and max
   fail input_delay/shift: 656 inputs have no set_input_delay: fault_ready, inval_data[0], ...
   fail output_delay/shift: 401 outputs have no set_output_delay: cfg_phase, fault_data[0], ...

Fix
---

The constraints stay as they are. The sign-off configuration gained port
entries, none of which loosens a locked one: the BUFx2 driver for ``clk``,
``rst_n`` and ``cfg_rst_n``, shift-mode budgets of 0 to 4 ns for the
functional ports with their functional loads, and functional-mode budgets of
0 to 355 ps for the scan ports. With those entries, the same netlist and the
same constraints passed.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - sdc
     - 15 of 20 items
     - 20 of 20 items
   * - constrained
     - 19 of 19 items
     - 19 of 19 items
   * - exceptions
     - 3 of 3 items
     - 3 of 3 items

A later early run on a globally placed database of the same RTL, with the
committed configuration, also passed the tap rule (placement, 2 of 2 items)
with the scan inputs still unstitched.

Not judged here: slack, port budgets against the built clock tree, and
whether the exceptions match paths once the scan chains are stitched.
