mob_bank floorplan: outline from the synthesized area
=====================================================

The plan's first estimate of the bank core was 80 x 60 um. The synthesized
bank is larger than that estimate (LEF areas, um2):

=========================== ======= =========
class                       cells   area
=========================== ======= =========
flops (DFFHQNx1)            1,674   488.1
flops after the scan swap   1,674   610.2
combinational logic         18,917  2,382.3
buffers                     4,625   356.0
inverters                   2,477   108.7
clock gates (ICGx1)         40      10.5
SRAM (fakeregfile_32x46)    4       408.6
=========================== ======= =========

With scan flops and SRAMs this is 3,876 um2, so 54% utilization needs a core
of 7,178 um2. We chose the aspect ratio so that the top stays 2:1 with four
banks and three 10 um gaps in a row and a 50 um spine between the rows:
4 W + 30 = 2 (2 H + 50), so W = H + 17.5 um, which gives H = 76.4 um and
W = 93.9 um.

The core is 94.014 x 76.410 um (1,741 sites by 283 rows), 7,183.6 um2, which
is 54.0% of the synthesized area. The die adds 0.54 um on the west, east and
south sides and 1.08 um on the north side for the pins, so it is
95.094 x 78.030 um.

============================ =============== ===============
figure                       first estimate  this floorplan
============================ =============== ===============
bank core                    80 x 60 um      94.0 x 76.4 um
top die (two rows of four)   360 x 180 um    about 411 x 206 um
utilization at synthesis     81%             54.0%
utilization placed           not run         52.6%
============================ =============== ===============

The placed figure is lower because global placement removes the 4,625
synthesis buffers and repair puts back 2,211.

Not checked here
----------------

Routing has not been run, so the 54% start is not yet shown to route on M1
to M5. The outline joins the limits only at RTL freeze, and the RTL is still
changing.

WAYS = 3
--------

With ``WAYS`` set to 3 (``size_ways.rst``) the bank was sized again, by the
same rule, at commit 1a0c524. The sizing used 1,568 flops, a count that took
some flops twice across the hierarchy of the synthesis report; the bank has
1,326, all scan flops after the swap.

============================ ===================== ======================
quantity                     used for the outline  measured
============================ ===================== ======================
cells (Liberty area)         2,550.6 um2           2,550.6 um2
scan swap                    1,568 x 0.0729 um2    1,326 x 0.0729 um2
SRAMs (LEF area)             3 x 102.1 um2         3 x 102.1 um2
total                        2,971.3 um2           2,953.7 um2
core                         83.43 x 65.88 um      5,496.4 um2
utilization at synthesis     54.06%                53.7%
utilization placed           --                    52%
============================ ===================== ======================

The 0.3 point is within the floorplan check's tolerance and was left, since
the outline joins the limits only at RTL freeze. The die is 84.51 x 67.50 um.
