r05: first whole sign-off
=========================

``make signoff`` ran on the r04 layout. The verdict was FAIL.

Passed: lock, size, placement, antenna, electrical, corners, sdc, constrained,
exceptions and routing (no router marker, open or short).

.. list-table::
   :header-rows: 1

   * - check
     - failure
     - cause and fix
   * - rtl, structure, equiv, crossings, power, ir, gatesim
     - the final netlist could not be read
     - an instance and a net of the scan enable tree had the same name; the final stage now renames the 901 nets
   * - parasitics
     - 901 nets unannotated
     - the same names
   * - grid
     - 53 fill cells off VDD
     - the row above the process monitor keep-out loses its lower rail; that band is no longer filled
   * - macros
     - ``bondpad_70x70`` has no Liberty or model
     - open
   * - slack
     - removal in shift, -22.8 ns at 6,542 endpoints
     - the layout predates the rst_n case analysis of r03
   * - clocks
     - port skew in shift, 11.6 ns
     - the groups are clocked apart by design in shift
   * - design
     - the flow configuration named a file that did not exist
     - design.json now names ``flow/flow.mk``
   * - bench, coverage, mutants, gatesim
     - the bench fails
     - DS1 data starts later than the bench allowed; see the bench record
   * - drc, lvs
     - not finished
     - the run was stopped with its session
