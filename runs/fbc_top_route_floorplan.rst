Top floorplan for global routing
================================

The top's global route of the registered RTL (record "Top placement of the
registered RTL") overflowed about 7,000 times in the spine. These runs find
the cause on the trial global route of the placed top (``make BLOCK=fbc_top
global_route pictures``, 12 overflow iterations, on the placement without
the clock tree) and size the spine from it. All runs use the RTL of commit
f0501ec, the engine abstract of the padded engine placement (record
"Engine routing with padded cells") and the die of 5,316.48 x 3,322.62 um.

Run a: the floorplan as it stood
--------------------------------

Bank pin channels of 80 um, a centre band of 360 um, placement density
0.55. Placement read -0.497 ns (``ref_ready`` and ``rx_ready`` only), hold
-0.286 ns, 98,440 cells. The trial global route:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          865331        195466           22.59%             0 /  3 / 1336
    Metal3         1515236        448015           29.57%             3 /  1 / 539
    Metal4         2138569        148388            6.94%             1 /  6 / 2153
    Metal5         2575496        267553           10.39%             6 /  0 / 780
    Total          7094632       1059422           14.93%            10 / 10 / 4808
    global_route: 3360 of 340218 routing cells over capacity, worst 123.5%

The layout picture showed why: at a target density of 0.55 the placer had
packed the spine's logic into a column about 550 um wide around the bank
memories, and left the rest of the 2,550 um spine empty. The congestion
map was red over the centre band (crossbar, scheduler, configuration), at
both ends of each bank's pin channel and over the memories of banks 1 and
2, whose only free layer is Metal5.

Run b: wider channels and band, lower density
---------------------------------------------

Bank pin channels of 120 um, a centre band of 480 um, placement density
0.35 (the top's utilization is 0.09, so density sets only how tightly the
logic gathers around its memories):

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          865263        244660           28.28%             0 /  1 / 12
    Metal3         1515257        574160           37.89%             2 /  0 / 39
    Metal4         2138596        149850            7.01%             0 /  3 / 192
    Metal5         2575819        296231           11.50%             4 /  0 / 121
    Total          7094935       1264901           17.83%             6 /  4 / 364
    global_route: 321 of 340218 routing cells over capacity, worst 114.7%

Overflow fell from 4,808 to 364, and what was left lay at the mouths of the
pin channels of banks 1 and 2, the two next to the centre band, where the
coefficient memory (784 um) overhangs the history memory (703 um). The
logic now spreads over the spine, at a cost in wire: placement read
-1.743 ns, behind a chain of 30 ``sg13g2_buf_1`` rebuffer cells on
``ref_bin_data`` that timing repair had strung and could not mend (the
engine's placement script already removes such chains; the top now runs
the same script).

Run c: channels of 160 um, chain removal
----------------------------------------

Bank pin channels of 160 um, for the mouths that run b left, the centre
band of 480 um and the density of 0.35, and the rebuffer chains removed
after setup repair (4 cells). Placement now meets setup at +0.001 ns
(TNS 0, hold -0.279 ns before the tree, 101,451 cells), and the trial
global route has 2 overflows left, on Metal5:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          865372        239629           27.69%             0 /  0 /  0
    Metal3         1515445        562591           37.12%             0 /  0 /  0
    Metal4         2138566        160349            7.50%             0 /  0 /  0
    Metal5         2575586        305144           11.85%             1 /  0 /  2
    Total          7094969       1267713           17.87%             1 /  0 /  2
    global_route: 2 of 340218 routing cells over capacity, worst 102.9%

==============================  ==========  ==========  ==========
Figure                          Run a       Run b       Run c
==============================  ==========  ==========  ==========
bank pin channel, um            80          120         160
centre band, um                 360         480         480
placement density               0.55        0.35        0.35
placed setup WNS, ns            -0.497      -1.743      +0.001
placed setup TNS, ns            -0.68       -20.82      0.00
global-route overflow           4,808       364         2
cells over capacity             3,360       321         2
wire, m                         9.51        11.07       11.05
==============================  ==========  ==========  ==========

The slack that the trial route reports (-3.28 ns in run c) is read on
ideal clocks with global-route parasitics before any repair, and is not a
figure of the design. The pictures runs/fbc_top_placed.png and
runs/fbc_top_congestion.png show run c.

Clock tree and global route of run c
------------------------------------

The first tree stage read the engine views written from the placed engine,
whose unbuffered clock net gave an insertion delay of about 20 ns. The tree
builder then put 213 delay buffers ahead of the top's registers, and the
engines' root gate enables missed by 19 ns. With views from the engine's
global-route stage (insertion 1.5 to 2.0 ns), and block views now taken
from the routed database by default:

.. code-block:: text

    cts: setup_wns_ns -1.768
    cts: setup_tns_ns -244.28
    cts: hold_wns_ns 0.058
    Clock clk
       5.94 source latency rx_bin_band[2]$_DFFE_PN0P_/CLK ^
      -2.29 target latency u_gate_rx_analysis.u_cell/CLK ^

The worst paths end at ``rx_bin_data`` (launched in the gated RX analysis
branch 0.95 ns after the capture registers) and at root and filterbank gate
enables. Global routing after the tree left 9 overflows (2 on Metal3, 7 on
Metal5) and stopped in antenna repair with GRT-0232; the top is not routed.
