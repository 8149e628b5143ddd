CI check after global placement
===============================

``make ci-place`` runs the flow through global placement and then
``flow/ci_place.tcl``, which fails on a constraint that matches nothing, an
unconstrained endpoint, an illegal macro or an unconnected supply. Its first
run, on the first global placement of the full RTL (commit d090bbb), failed
on 24,417 items, none of which was a fault of the design::

   FAIL check_setup: Warning: There are 24406 unconstrained endpoints.
   FAIL check_setup:   g_owner[0].u_owner_bank.u_fill_buffer.entry_q[0]$_DFFE_PP_/SI
   FAIL supply: place20552/VDD is not on a POWER net
   ci-place: 24417 problems, failed

Diagnosis
---------

- Scan replacement left SI open on every scan flip-flop, and an open data
  pin is an unconstrained endpoint.
- The port buffers and tie cells that global placement adds were on no
  supply net.

Two more causes showed once those were mended:

- The reset synchronizers' first stages are bounded by set_max_delay alone.
  OpenSTA's check_setup lists such an endpoint as unconstrained, although
  ``report_checks`` times it in the path delay group, with 821 ps of slack.
  Giving the resets a zero input delay cleared check_setup, but sign-off's
  sdc check fails any port delay that no port entry of its configuration
  covers, so that change was taken back.
- ``check_power_grid`` reads the rails of cells that are not legalized yet
  as unconnected shapes (1,001 of them on VDD)::

     [WARNING PSM-0038] Unconnected shape on net VDD at (1.494um, 72.114um) - (1.764um, 72.132um), layer: M1.
     [ERROR PSM-0069] Check connectivity failed on VDD.

Fix
---

SI takes the flip-flop's own QN until the chains are stitched. An endpoint
that check_setup lists passes when it has a timed path with a slack, which
the reset synchronizers have and an open pin does not. Every stage runs
``global_connect`` before it saves its database, and the check runs
``check_power_grid -floorplanning``, which judges the grid and the macros on
it without the unplaced rails.

.. list-table::
   :header-rows: 1

   * - database
     - problems found
   * - full RTL, commit d090bbb, first run
     - 24,417
   * - full RTL, commit 164d5ad
     - 0
   * - scratch copy with ``scan_outs*`` for ``scan_out*`` in the SDC, one
       walk cache macro moved onto the other, and one cell's VDD pin
       disconnected
     - 5 (the port that matched nothing, the overlap, the VDD pin, and the
       VDD and VSS grids)
   * - scratch copy without the lanes' output delays
     - 196 unconstrained lane outputs

The check takes 25 s on the full design. It does not judge the detailed
placement, hold, or whether the exceptions match paths once the chains are
stitched.
