r12: skew within the shift groups
=================================

r08 failed the own clock check in scan shift: 0.875 ns of skew within group 0
and 0.611 ns within group 3 at the slow corner, against 0.6 ns. Groups 1 and 2
kept under 0.1 ns.

.. code-block:: text

   shift slow group 0: 0.875 ns (1393 registers, 2.366 to 3.240 ns)
   shift slow group 3: 0.611 ns (1623 registers, 24.893 to 25.504 ns)
   3.0151 u_core.u_rx_bus_if.in_word[6]$_DFF_PN0_/CLK        (latest of group 0)
   24.1387 u_core.u_tx_bus_if.rd_bin[3]$_DFFE_PN0P_/CLK      (earliest bus register of group 3)

Cause. The latest registers of group 0 were the 67 receive bus registers, and of
group 3 the 30 transmit bus registers. In test mode they take their group's
clock through the bus clock multiplexer and the small tree that the bus clock
needs in normal operation. The multiplexer's test input was wired to a leaf of
the group's tree, so these registers saw the group's whole insertion plus the
multiplexer and their own tree: 0.65 ns more in group 0 and 0.38 ns in group 3.

Fix. After the trees are built, the tree stage finds each bus multiplexer's input
that a group multiplexer drives, follows that group's path back from the leaf
to the stagger, and reconnects the input to the net whose arrival, plus the
measured delay from the bus multiplexer to its registers, comes nearest the
group's mean arrival. Everything is found by query: the bus multiplexers by
their RTL instance names, the groups by the stagger's multiplexers, the nets by
their drivers.

.. code-block:: text

   Bus clock u_core.u_test_ctrl.u_rx_clk_mux.u_cell: test input from clknet_leaf_35__00737_ to
     clknet_0__00737_ of group 0, 1.144 ns plus 0.606 ns of bus tree against the group's 1.882
   Bus clock u_core.u_test_ctrl.u_tx_clk_mux.u_cell: test input from clknet_leaf_279__00751_ to
     clknet_4_7_0__00751_ of group 3, 1.593 ns plus 0.370 ns of bus tree against the group's 1.893

Result (``make checks`` on the routed r10 layout, extracted and scaled by
corner as sign-off does):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - r08
     - r10
   * - skew, shift group 0, slow / fast
     - 0.6 ns
     - 0.875 / 0.383 ns
     - 0.250 / 0.116 ns
   * - skew, shift group 1, slow / fast
     - 0.6 ns
     - 0.082 / 0.038 ns
     - 0.097 / 0.086 ns
   * - skew, shift group 2, slow / fast
     - 0.6 ns
     - 0.092 / 0.028 ns
     - 0.072 / 0.053 ns
   * - skew, shift group 3, slow / fast
     - 0.6 ns
     - 0.611 / 0.273 ns
     - 0.370 / 0.200 ns
   * - skew, func ``clk``, slow / fast
     - 0.6 ns
     - 0.186 / 0.087 ns
     - 0.148 / 0.122 ns
   * - insertion from the ``clk`` pad, late, slow
     - 3.5 ns
     - 2.380 ns
     - 2.454 ns
   * - shift edge separation, fast with derates
     - at least 2.0 ns
     - 2.186 ns (groups 2 to 3)
     - 2.168 ns (groups 2 to 3)
   * - DS1 pair skew at the pads
     - 2 ns
     - 1.188 ns
     - 1.144 ns

The separation lost 18 ps and still holds 0.168 ns above its limit. The checks
now also scale the parasitics by corner as sign-off does, which r08's figures
did not, so the two columns differ in method as well as in layout; the cause of
the 18 ps was not traced further. The tap is chosen among the nets of the
group's path, so the bus registers land up to about 0.1 ns from the group's
mean (1.750 ns against 1.882 ns for group 0 at placement).
