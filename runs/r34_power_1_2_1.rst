r34: power of release 1.2.1 against release 1.3
===============================================

Release 1.3 draws 1.84 mW more than release 1.2.1 on the workload, 1.21 mW of it
in the clock network. To find where, commit c44a9f2 was built again from a clean
checkout with ``make`` (12 min 18 s) and ``signoff run signoff/flatiron_vtm.toml
--only power`` ran on it with its own ``--out`` (16 min). The build gave run
r29's three files (``7c2201c8...``, ``4067e432...``, ``fe2c017f...``) and the
check gave r29's 95.24 mW. ``scripts/power_breakdown.py`` split the power table
by kind and unit (``doc/power_r29.txt``), and ``scripts/power_compare.py`` set it
beside release 1.3's of run r32 (``doc/power_compare_1_3.txt``).

.. list-table::
   :header-rows: 1

   * - clock network
     - release 1.2.1 (r34)
     - release 1.3 (r32)
     - change
   * - cells
     - 2,970
     - 3,092
     - +122
   * - tree buffers, ``sg13g2_buf_16`` and ``sg13g2_buf_8``
     - 1,582 and 1,231
     - 1,682 and 1,258
     - +100 and +27
   * - routed clock-net wire
     - 293.2 mm
     - 298.4 mm
     - +1.8%
   * - internal power
     - 8.546 mW
     - 9.528 mW
     - +0.982 mW
   * - switching power
     - 5.276 mW
     - 5.505 mW
     - +0.229 mW

Four fifths of the rise is the internal power of the 122 added clock cells, most
of them large tree buffers, and a fifth is the switching of 1.8% more clock wire.
By unit, the top-level buffers gain 0.56 mW, the lanes 1 and 2 gain 0.37 and 0.17
mW of clock power, lane 3 loses 0.14 mW and the pointer generator gains 0.19 mW.
Release 1.3 has 56 more flip-flops (8,136 against 8,080), the two bits of each
destuffer channel, which need at least seven leaf buffers more under the
library's fanout limit of 8. The tree builder placed 122 more clock cells, on a
placement that the spare islands and the new logic moved; why it needed that
many was not traced further.

The combinational logic's 0.56 mW more lies in the four lanes (0.09 to 0.21 mW
each, a lane's total less its flip-flops and clock), where the destuffer's
re-centre logic was added; it was not split further.

The wire and cell counts were read from the two final DEFs, by counting the
instances whose names the tree builder gives and summing the routed length of the
``clknet`` nets.
