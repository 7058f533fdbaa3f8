Integration of feldspar-fbc
===========================

``fbc_top`` is the subband feedback canceller of the repeater. It takes the
received stream and the delayed transmit signal as a reference, removes the
reference from the received signal in up to 12 of its 16 subbands, and
sends the residual out as a third stream. The block runs on one clock,
``clk``, at 133.33 MHz. It contains 11 SRAMs and four placements of the
hardened engine partition ``fbc_engine``. The chip carries two instances,
one for each link direction.

The ports, packets and registers are specified in the Interface of
feldspar-fbc, and the arithmetic and schedule in the Specification of
feldspar-fbc.

What you receive
----------------

``make handoff`` writes the views of a level from its final database into
``build/handoff/fbc_top`` (``BLOCK=fbc_top``) or ``build/handoff/fbc_engine``
(``BLOCK=fbc_engine``), with a ``manifest.sha256`` of their checksums.

=========  ==================================================================
View       Content
=========  ==================================================================
GDS        full layout, the top's with the four engines and 11 SRAMs
LEF        abstract with the pins, obstructions and supply straps
Liberty    timing of the ports at the slow (1.08 V, 125 C), typical
           (1.20 V, 25 C) and fast (1.32 V, -40 C) corners
Netlist    Verilog netlist of the routed block
SPEF       parasitics extracted from the routed block, at the slow corner
           (capacitance times 1.12) and the fast one (times 0.88)
SDC        constraints of the modes ``func`` and ``shift``
=========  ==================================================================

The top's netlist keeps ``fbc_engine`` as a module of its own, so its
folder also holds the engine's netlist and SPEF. Read both netlists, link
``fbc_top``, and read the engine's SPEF once for each instance (for example
``read_spef -path u_engine0``) when you time both levels flat.

Each Liberty view is written in a session with its corner alone, from the
routed database with its extraction read back at that corner. The views
carry the port arcs and, for the engine, the clock-tree arcs from ``clk``
to its registers. The constraints source ``sdc.tcl`` of the sign-off tool,
whose ``at_mean_arrival`` gives the reference pin of the port delays.

Checking the views
------------------

``make handoff-check`` compares the views with the database they came from
and with flat timing, as a user would first check them, and fails on any
difference it finds.

=============  ===============================================================
Part           Compared
=============  ===============================================================
Liberty        clock-to-output of every engine output and setup and hold of
               every engine input, on the view and on the engine's netlist
               with its SPEF, at each corner, agreeing within 0.05 ns
LEF            every pin's name, layer and rectangles, and the size, against
               the final database
GDS            one top cell of the block's name, only layers of the kit's
               layer table, every master of the database present, not empty
               and placed as often as in the database, nothing outside the
               die, and at the top the engine cell equal to the engine's GDS
=============  ===============================================================

Both sides of the Liberty comparison read the functional constraints with
the port delays counted from the clock edge and ``clk`` undriven, as the
views are written. The views hold no derates. Their clock-to-output arcs
take the derates of your session as any cell arc does, but their setup and
hold arcs do not, so at the engine inputs a derated session reads the view
optimistic by the derate of the engine's clock tree and input paths. The
check prints that difference for every port group. The clock-tree arcs
assume an ideal edge at ``clk``, and a slower edge from your tree delays the
engine's registers beyond them.

``make handoff-check-self-test`` runs the check on copies with a moved LEF
pin, a renamed GDS top cell, a shape on a layer outside the kit and, for
the engine, the slow Liberty in place of the fast one, and each copy must
fail on its own fault.

Placement
---------

The block is a 1.6:1 rectangle, 5,316.48 x 3,322.62 um on the third routed
top. The LEF gives the final size. Signals are routed on Metal2 to Metal5,
with Metal1 inside the cells, and the power grid uses TopMetal1 and
TopMetal2. The pins sit where the streams enter and
leave the floorplan.

=====================  ===============================================  ================================
Interface              Ports                                            Side
=====================  ===============================================  ================================
RX and configuration   ``rx_valid``, ``rx_ready``, ``rx_data``,          west, in the north strip
                       ``rx_tag``, ``rx_last``
Reference              ``ref_valid``, ``ref_ready``, ``ref_data``       east, in the south strip
Output                 ``out_valid``, ``out_ready``, ``out_data``,      east, in the south strip
                       ``out_tag``, ``out_last``
Clock, reset and test  ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,  south, within the spine's width
                       ``scan_in``, ``scan_out``
=====================  ===============================================  ================================

Engine partition
----------------

The engine ``fbc_engine`` is hardened once and placed four times, each copy
with its pins towards the spine and next to the channel between the north
and south engine pairs.

==============  ==========  ===========  ==========
Instance        Place       Orientation  Pin edge
==============  ==========  ===========  ==========
``u_engine0``   north-west  R0           east
``u_engine1``   north-east  MY           west
``u_engine2``   south-west  MX           east
``u_engine3``   south-east  R180         west
==============  ==========  ===========  ==========

Every engine port is registered inside the engine. Its constraints give
the top 55% of the period outside each port, counted from the mean clock
arrival at the engine's registers, and leave the engine 3.375 ns.

=======  =====================  =====================  =========
Mode     Input delay, maximum   Output delay, maximum  Minimum
=======  =====================  =====================  =========
func     4.125 ns               4.125 ns               0 ns
shift    20 ns                  20 ns                  0 ns
=======  =====================  =====================  =========

The budgets hold in all four placements because the four copies are mirror
images of each other about the middle of the spine and the middle of the
channel. A pin therefore has the same wire length to the crossbar in the
centre band from every copy, and the bank buses, at the south end of the
pin span at R0, are the pins nearest the channel in each. Mirroring changes
neither the engine's netlist nor its wire lengths, so the engine keeps its
share in every orientation. The flat-timing check (``make flat-timing``)
reports the worst path into and out of each of the four instances on the
final databases.

The top's clock tree balances its own registers against the engine's mean
insertion delay. The table gives the insertion from ``clk`` to the engine's
registers: the minimum with the early derate of the constraints, the
maximum with the late one, the mean arrival that the port budgets count
from, and the view's clock-tree arcs, which hold no derate.

.. clock-insertion begin: generated by scripts/handoff_check.py from the engine's hand-off views, do not edit by hand

The hand-off check writes this table from the final database when you run
``python3 scripts/handoff_check.py --doc doc/integration.rst``.

.. clock-insertion end

``rst_n`` is asynchronous and active low. The engine releases its own reset
one clock edge after ``rst_n`` rises, and the top drives ``rst_n`` from its
synchronizer, so the rising edge is timed at the engine pin (recovery and
removal) within the input budget. In test mode ``rst_n`` drives every reset
pin of the engine directly.

The engine has two scan chains, from ``scan_in[0]`` to ``scan_out[0]`` and
from ``scan_in[1]`` to ``scan_out[1]``, each through half of its flops. In
``shift`` the tester holds ``scan_en`` and ``test_mode`` at 1 and shifts at
50 ns. The flow stitches the chains after placement, so the RTL drives
``scan_out`` with 0.

The engine's supply pins are VDD and VSS straps on Metal5 across the whole
block, alternating, each net's 40 um apart (table below). The top joins
them from TopMetal1.

The table lists the signal pins from south to north as placed at R0, and
where each lands in the four placements. It was generated from the LEF of
the engine at 58% with its pins over 1,047 um (run engine58_p2_route),
whose detailed route is not yet clean; the stages after routing move no
pin or strap.

.. pin-order begin: generated by scripts/pin_order.py from the engine LEF, do not edit by hand

The engine is 1191.84 x 1191.84 um. Offsets are of the pin centre in um, from the south end of an east or west edge of the placed instance.

=====================  ======  ===============  ============  ============  ============  ============
Pin                    Layer   Interface        R0            MY            MX            R180
=====================  ======  ===============  ============  ============  ============  ============
bank_rsp_valid         Metal3  Bank return      east 6.30     west 6.30     east 1185.54  west 1185.54
bank_rsp_data[0]       Metal3  Bank return      east 10.08    west 10.08    east 1181.76  west 1181.76
bank_rsp_data[1]       Metal3  Bank return      east 13.86    west 13.86    east 1177.98  west 1177.98
bank_rsp_data[2]       Metal3  Bank return      east 17.64    west 17.64    east 1174.20  west 1174.20
bank_rsp_data[3]       Metal3  Bank return      east 21.42    west 21.42    east 1170.42  west 1170.42
bank_rsp_data[4]       Metal3  Bank return      east 25.20    west 25.20    east 1166.64  west 1166.64
bank_rsp_data[5]       Metal3  Bank return      east 28.98    west 28.98    east 1162.86  west 1162.86
bank_rsp_data[6]       Metal3  Bank return      east 32.76    west 32.76    east 1159.08  west 1159.08
bank_rsp_data[7]       Metal3  Bank return      east 36.54    west 36.54    east 1155.30  west 1155.30
bank_rsp_data[8]       Metal3  Bank return      east 40.32    west 40.32    east 1151.52  west 1151.52
bank_rsp_data[9]       Metal3  Bank return      east 44.10    west 44.10    east 1147.74  west 1147.74
bank_rsp_data[10]      Metal3  Bank return      east 47.88    west 47.88    east 1143.96  west 1143.96
bank_rsp_data[11]      Metal3  Bank return      east 51.66    west 51.66    east 1140.18  west 1140.18
bank_rsp_data[12]      Metal3  Bank return      east 55.44    west 55.44    east 1136.40  west 1136.40
bank_rsp_data[13]      Metal3  Bank return      east 59.22    west 59.22    east 1132.62  west 1132.62
bank_rsp_data[14]      Metal3  Bank return      east 63.00    west 63.00    east 1128.84  west 1128.84
bank_rsp_data[15]      Metal3  Bank return      east 66.78    west 66.78    east 1125.06  west 1125.06
bank_rsp_data[16]      Metal3  Bank return      east 70.56    west 70.56    east 1121.28  west 1121.28
bank_rsp_data[17]      Metal3  Bank return      east 74.34    west 74.34    east 1117.50  west 1117.50
bank_rsp_data[18]      Metal3  Bank return      east 78.12    west 78.12    east 1113.72  west 1113.72
bank_rsp_data[19]      Metal3  Bank return      east 81.90    west 81.90    east 1109.94  west 1109.94
bank_rsp_data[20]      Metal3  Bank return      east 85.68    west 85.68    east 1106.16  west 1106.16
bank_rsp_data[21]      Metal3  Bank return      east 89.46    west 89.46    east 1102.38  west 1102.38
bank_rsp_data[22]      Metal3  Bank return      east 93.24    west 93.24    east 1098.60  west 1098.60
bank_rsp_data[23]      Metal3  Bank return      east 97.02    west 97.02    east 1094.82  west 1094.82
bank_rsp_data[24]      Metal3  Bank return      east 100.80   west 100.80   east 1091.04  west 1091.04
bank_rsp_data[25]      Metal3  Bank return      east 104.58   west 104.58   east 1087.26  west 1087.26
bank_rsp_data[26]      Metal3  Bank return      east 108.36   west 108.36   east 1083.48  west 1083.48
bank_rsp_data[27]      Metal3  Bank return      east 112.14   west 112.14   east 1079.70  west 1079.70
bank_rsp_data[28]      Metal3  Bank return      east 115.92   west 115.92   east 1075.92  west 1075.92
bank_rsp_data[29]      Metal3  Bank return      east 119.70   west 119.70   east 1072.14  west 1072.14
bank_rsp_data[30]      Metal3  Bank return      east 123.48   west 123.48   east 1068.36  west 1068.36
bank_rsp_data[31]      Metal3  Bank return      east 127.26   west 127.26   east 1064.58  west 1064.58
bank_rsp_data[32]      Metal3  Bank return      east 131.04   west 131.04   east 1060.80  west 1060.80
bank_rsp_data[33]      Metal3  Bank return      east 134.82   west 134.82   east 1057.02  west 1057.02
bank_rsp_data[34]      Metal3  Bank return      east 138.60   west 138.60   east 1053.24  west 1053.24
bank_rsp_data[35]      Metal3  Bank return      east 142.38   west 142.38   east 1049.46  west 1049.46
bank_rsp_data[36]      Metal3  Bank return      east 146.16   west 146.16   east 1045.68  west 1045.68
bank_rsp_data[37]      Metal3  Bank return      east 149.94   west 149.94   east 1041.90  west 1041.90
bank_rsp_data[38]      Metal3  Bank return      east 153.72   west 153.72   east 1038.12  west 1038.12
bank_rsp_data[39]      Metal3  Bank return      east 157.50   west 157.50   east 1034.34  west 1034.34
bank_rsp_data[40]      Metal3  Bank return      east 161.28   west 161.28   east 1030.56  west 1030.56
bank_rsp_data[41]      Metal3  Bank return      east 165.06   west 165.06   east 1026.78  west 1026.78
bank_rsp_data[42]      Metal3  Bank return      east 168.84   west 168.84   east 1023.00  west 1023.00
bank_rsp_data[43]      Metal3  Bank return      east 172.62   west 172.62   east 1019.22  west 1019.22
bank_rsp_data[44]      Metal3  Bank return      east 176.40   west 176.40   east 1015.44  west 1015.44
bank_rsp_data[45]      Metal3  Bank return      east 180.18   west 180.18   east 1011.66  west 1011.66
bank_rsp_data[46]      Metal3  Bank return      east 183.96   west 183.96   east 1007.88  west 1007.88
bank_rsp_data[47]      Metal3  Bank return      east 187.74   west 187.74   east 1004.10  west 1004.10
bank_rsp_data[48]      Metal3  Bank return      east 191.52   west 191.52   east 1000.32  west 1000.32
bank_rsp_data[49]      Metal3  Bank return      east 195.30   west 195.30   east 996.54   west 996.54
bank_rsp_data[50]      Metal3  Bank return      east 199.08   west 199.08   east 992.76   west 992.76
bank_rsp_data[51]      Metal3  Bank return      east 202.86   west 202.86   east 988.98   west 988.98
bank_rsp_data[52]      Metal3  Bank return      east 206.64   west 206.64   east 985.20   west 985.20
bank_rsp_data[53]      Metal3  Bank return      east 210.42   west 210.42   east 981.42   west 981.42
bank_rsp_data[54]      Metal3  Bank return      east 214.20   west 214.20   east 977.64   west 977.64
bank_rsp_data[55]      Metal3  Bank return      east 217.98   west 217.98   east 973.86   west 973.86
bank_rsp_data[56]      Metal3  Bank return      east 221.76   west 221.76   east 970.08   west 970.08
bank_rsp_data[57]      Metal3  Bank return      east 225.54   west 225.54   east 966.30   west 966.30
bank_rsp_data[58]      Metal3  Bank return      east 229.32   west 229.32   east 962.52   west 962.52
bank_rsp_data[59]      Metal3  Bank return      east 233.10   west 233.10   east 958.74   west 958.74
bank_rsp_data[60]      Metal3  Bank return      east 236.88   west 236.88   east 954.96   west 954.96
bank_rsp_data[61]      Metal3  Bank return      east 240.66   west 240.66   east 951.18   west 951.18
bank_rsp_data[62]      Metal3  Bank return      east 244.44   west 244.44   east 947.40   west 947.40
bank_rsp_data[63]      Metal3  Bank return      east 248.22   west 248.22   east 943.62   west 943.62
bank_rsp_data[64]      Metal3  Bank return      east 252.00   west 252.00   east 939.84   west 939.84
bank_rsp_data[65]      Metal3  Bank return      east 255.78   west 255.78   east 936.06   west 936.06
bank_rsp_data[66]      Metal3  Bank return      east 259.56   west 259.56   east 932.28   west 932.28
bank_rsp_data[67]      Metal3  Bank return      east 263.34   west 263.34   east 928.50   west 928.50
bank_rsp_data[68]      Metal3  Bank return      east 267.12   west 267.12   east 924.72   west 924.72
bank_rsp_data[69]      Metal3  Bank return      east 270.90   west 270.90   east 920.94   west 920.94
bank_rsp_data[70]      Metal3  Bank return      east 274.68   west 274.68   east 917.16   west 917.16
bank_rsp_data[71]      Metal3  Bank return      east 278.46   west 278.46   east 913.38   west 913.38
bank_rsp_data[72]      Metal3  Bank return      east 282.24   west 282.24   east 909.60   west 909.60
bank_rsp_data[73]      Metal3  Bank return      east 286.02   west 286.02   east 905.82   west 905.82
bank_rsp_data[74]      Metal3  Bank return      east 289.80   west 289.80   east 902.04   west 902.04
bank_rsp_data[75]      Metal3  Bank return      east 293.58   west 293.58   east 898.26   west 898.26
bank_rsp_data[76]      Metal3  Bank return      east 297.36   west 297.36   east 894.48   west 894.48
bank_rsp_data[77]      Metal3  Bank return      east 301.14   west 301.14   east 890.70   west 890.70
bank_rsp_data[78]      Metal3  Bank return      east 304.92   west 304.92   east 886.92   west 886.92
bank_rsp_data[79]      Metal3  Bank return      east 308.70   west 308.70   east 883.14   west 883.14
bank_rsp_data[80]      Metal3  Bank return      east 312.48   west 312.48   east 879.36   west 879.36
bank_rsp_data[81]      Metal3  Bank return      east 316.26   west 316.26   east 875.58   west 875.58
bank_rsp_data[82]      Metal3  Bank return      east 320.04   west 320.04   east 871.80   west 871.80
bank_rsp_data[83]      Metal3  Bank return      east 323.82   west 323.82   east 868.02   west 868.02
bank_rsp_data[84]      Metal3  Bank return      east 327.60   west 327.60   east 864.24   west 864.24
bank_rsp_data[85]      Metal3  Bank return      east 331.38   west 331.38   east 860.46   west 860.46
bank_rsp_data[86]      Metal3  Bank return      east 335.16   west 335.16   east 856.68   west 856.68
bank_rsp_data[87]      Metal3  Bank return      east 338.94   west 338.94   east 852.90   west 852.90
bank_rsp_data[88]      Metal3  Bank return      east 342.72   west 342.72   east 849.12   west 849.12
bank_rsp_data[89]      Metal3  Bank return      east 346.50   west 346.50   east 845.34   west 845.34
bank_rsp_data[90]      Metal3  Bank return      east 350.28   west 350.28   east 841.56   west 841.56
bank_rsp_data[91]      Metal3  Bank return      east 354.06   west 354.06   east 837.78   west 837.78
bank_rsp_data[92]      Metal3  Bank return      east 357.84   west 357.84   east 834.00   west 834.00
bank_rsp_data[93]      Metal3  Bank return      east 361.62   west 361.62   east 830.22   west 830.22
bank_rsp_data[94]      Metal3  Bank return      east 365.40   west 365.40   east 826.44   west 826.44
bank_rsp_data[95]      Metal3  Bank return      east 369.18   west 369.18   east 822.66   west 822.66
bank_req_valid         Metal3  Bank request     east 372.96   west 372.96   east 818.88   west 818.88
bank_req_write         Metal3  Bank request     east 376.74   west 376.74   east 815.10   west 815.10
bank_req_bank[0]       Metal3  Bank request     east 380.52   west 380.52   east 811.32   west 811.32
bank_req_bank[1]       Metal3  Bank request     east 384.30   west 384.30   east 807.54   west 807.54
bank_req_coef_addr[0]  Metal3  Bank request     east 388.08   west 388.08   east 803.76   west 803.76
bank_req_coef_addr[1]  Metal3  Bank request     east 391.86   west 391.86   east 799.98   west 799.98
bank_req_coef_addr[2]  Metal3  Bank request     east 395.64   west 395.64   east 796.20   west 796.20
bank_req_coef_addr[3]  Metal3  Bank request     east 399.42   west 399.42   east 792.42   west 792.42
bank_req_coef_addr[4]  Metal3  Bank request     east 403.20   west 403.20   east 788.64   west 788.64
bank_req_coef_addr[5]  Metal3  Bank request     east 406.98   west 406.98   east 784.86   west 784.86
bank_req_hist_addr[0]  Metal3  Bank request     east 410.76   west 410.76   east 781.08   west 781.08
bank_req_hist_addr[1]  Metal3  Bank request     east 414.54   west 414.54   east 777.30   west 777.30
bank_req_hist_addr[2]  Metal3  Bank request     east 418.32   west 418.32   east 773.52   west 773.52
bank_req_hist_addr[3]  Metal3  Bank request     east 422.10   west 422.10   east 769.74   west 769.74
bank_req_hist_addr[4]  Metal3  Bank request     east 425.88   west 425.88   east 765.96   west 765.96
bank_req_hist_addr[5]  Metal3  Bank request     east 429.66   west 429.66   east 762.18   west 762.18
bank_req_hist_addr[6]  Metal3  Bank request     east 433.44   west 433.44   east 758.40   west 758.40
bank_req_hist_addr[7]  Metal3  Bank request     east 437.22   west 437.22   east 754.62   west 754.62
bank_req_wdata[0]      Metal3  Bank request     east 441.00   west 441.00   east 750.84   west 750.84
bank_req_wdata[1]      Metal3  Bank request     east 444.78   west 444.78   east 747.06   west 747.06
bank_req_wdata[2]      Metal3  Bank request     east 448.56   west 448.56   east 743.28   west 743.28
bank_req_wdata[3]      Metal3  Bank request     east 452.34   west 452.34   east 739.50   west 739.50
bank_req_wdata[4]      Metal3  Bank request     east 456.12   west 456.12   east 735.72   west 735.72
bank_req_wdata[5]      Metal3  Bank request     east 459.90   west 459.90   east 731.94   west 731.94
bank_req_wdata[6]      Metal3  Bank request     east 463.68   west 463.68   east 728.16   west 728.16
bank_req_wdata[7]      Metal3  Bank request     east 467.46   west 467.46   east 724.38   west 724.38
bank_req_wdata[8]      Metal3  Bank request     east 471.24   west 471.24   east 720.60   west 720.60
bank_req_wdata[9]      Metal3  Bank request     east 475.02   west 475.02   east 716.82   west 716.82
bank_req_wdata[10]     Metal3  Bank request     east 478.80   west 478.80   east 713.04   west 713.04
bank_req_wdata[11]     Metal3  Bank request     east 482.58   west 482.58   east 709.26   west 709.26
bank_req_wdata[12]     Metal3  Bank request     east 486.36   west 486.36   east 705.48   west 705.48
bank_req_wdata[13]     Metal3  Bank request     east 490.14   west 490.14   east 701.70   west 701.70
bank_req_wdata[14]     Metal3  Bank request     east 493.92   west 493.92   east 697.92   west 697.92
bank_req_wdata[15]     Metal3  Bank request     east 497.70   west 497.70   east 694.14   west 694.14
bank_req_wdata[16]     Metal3  Bank request     east 501.48   west 501.48   east 690.36   west 690.36
bank_req_wdata[17]     Metal3  Bank request     east 505.26   west 505.26   east 686.58   west 686.58
bank_req_wdata[18]     Metal3  Bank request     east 509.04   west 509.04   east 682.80   west 682.80
bank_req_wdata[19]     Metal3  Bank request     east 512.82   west 512.82   east 679.02   west 679.02
bank_req_wdata[20]     Metal3  Bank request     east 516.60   west 516.60   east 675.24   west 675.24
bank_req_wdata[21]     Metal3  Bank request     east 520.38   west 520.38   east 671.46   west 671.46
bank_req_wdata[22]     Metal3  Bank request     east 524.16   west 524.16   east 667.68   west 667.68
bank_req_wdata[23]     Metal3  Bank request     east 527.94   west 527.94   east 663.90   west 663.90
bank_req_wdata[24]     Metal3  Bank request     east 531.72   west 531.72   east 660.12   west 660.12
bank_req_wdata[25]     Metal3  Bank request     east 535.50   west 535.50   east 656.34   west 656.34
bank_req_wdata[26]     Metal3  Bank request     east 539.28   west 539.28   east 652.56   west 652.56
bank_req_wdata[27]     Metal3  Bank request     east 543.06   west 543.06   east 648.78   west 648.78
bank_req_wdata[28]     Metal3  Bank request     east 546.84   west 546.84   east 645.00   west 645.00
bank_req_wdata[29]     Metal3  Bank request     east 550.62   west 550.62   east 641.22   west 641.22
bank_req_wdata[30]     Metal3  Bank request     east 554.40   west 554.40   east 637.44   west 637.44
bank_req_wdata[31]     Metal3  Bank request     east 558.18   west 558.18   east 633.66   west 633.66
bank_req_wdata[32]     Metal3  Bank request     east 561.96   west 561.96   east 629.88   west 629.88
bank_req_wdata[33]     Metal3  Bank request     east 565.74   west 565.74   east 626.10   west 626.10
bank_req_wdata[34]     Metal3  Bank request     east 569.52   west 569.52   east 622.32   west 622.32
bank_req_wdata[35]     Metal3  Bank request     east 573.30   west 573.30   east 618.54   west 618.54
bank_req_wdata[36]     Metal3  Bank request     east 577.08   west 577.08   east 614.76   west 614.76
bank_req_wdata[37]     Metal3  Bank request     east 580.86   west 580.86   east 610.98   west 610.98
bank_req_wdata[38]     Metal3  Bank request     east 584.64   west 584.64   east 607.20   west 607.20
bank_req_wdata[39]     Metal3  Bank request     east 588.42   west 588.42   east 603.42   west 603.42
bank_req_wdata[40]     Metal3  Bank request     east 592.20   west 592.20   east 599.64   west 599.64
bank_req_wdata[41]     Metal3  Bank request     east 595.98   west 595.98   east 595.86   west 595.86
bank_req_wdata[42]     Metal3  Bank request     east 599.76   west 599.76   east 592.08   west 592.08
bank_req_wdata[43]     Metal3  Bank request     east 603.54   west 603.54   east 588.30   west 588.30
bank_req_wdata[44]     Metal3  Bank request     east 607.32   west 607.32   east 584.52   west 584.52
bank_req_wdata[45]     Metal3  Bank request     east 611.10   west 611.10   east 580.74   west 580.74
bank_req_wdata[46]     Metal3  Bank request     east 614.88   west 614.88   east 576.96   west 576.96
bank_req_wdata[47]     Metal3  Bank request     east 618.66   west 618.66   east 573.18   west 573.18
bank_req_wdata[48]     Metal3  Bank request     east 622.44   west 622.44   east 569.40   west 569.40
bank_req_wdata[49]     Metal3  Bank request     east 626.22   west 626.22   east 565.62   west 565.62
bank_req_wdata[50]     Metal3  Bank request     east 630.00   west 630.00   east 561.84   west 561.84
bank_req_wdata[51]     Metal3  Bank request     east 633.78   west 633.78   east 558.06   west 558.06
bank_req_wdata[52]     Metal3  Bank request     east 637.56   west 637.56   east 554.28   west 554.28
bank_req_wdata[53]     Metal3  Bank request     east 641.34   west 641.34   east 550.50   west 550.50
bank_req_wdata[54]     Metal3  Bank request     east 645.12   west 645.12   east 546.72   west 546.72
bank_req_wdata[55]     Metal3  Bank request     east 648.90   west 648.90   east 542.94   west 542.94
bank_req_wdata[56]     Metal3  Bank request     east 652.68   west 652.68   east 539.16   west 539.16
bank_req_wdata[57]     Metal3  Bank request     east 656.46   west 656.46   east 535.38   west 535.38
bank_req_wdata[58]     Metal3  Bank request     east 660.24   west 660.24   east 531.60   west 531.60
bank_req_wdata[59]     Metal3  Bank request     east 664.02   west 664.02   east 527.82   west 527.82
bank_req_wdata[60]     Metal3  Bank request     east 667.80   west 667.80   east 524.04   west 524.04
bank_req_wdata[61]     Metal3  Bank request     east 671.58   west 671.58   east 520.26   west 520.26
bank_req_wdata[62]     Metal3  Bank request     east 675.36   west 675.36   east 516.48   west 516.48
bank_req_wdata[63]     Metal3  Bank request     east 679.14   west 679.14   east 512.70   west 512.70
clk                    Metal3  Clock and reset  east 682.92   west 682.92   east 508.92   west 508.92
rst_n                  Metal3  Clock and reset  east 686.70   west 686.70   east 505.14   west 505.14
task_valid             Metal3  Slot task        east 690.48   west 690.48   east 501.36   west 501.36
task_subband[0]        Metal3  Slot task        east 694.26   west 694.26   east 497.58   west 497.58
task_subband[1]        Metal3  Slot task        east 698.04   west 698.04   east 493.80   west 493.80
task_subband[2]        Metal3  Slot task        east 701.82   west 701.82   east 490.02   west 490.02
task_subband[3]        Metal3  Slot task        east 705.60   west 705.60   east 486.24   west 486.24
task_bank[0]           Metal3  Slot task        east 709.38   west 709.38   east 482.46   west 482.46
task_bank[1]           Metal3  Slot task        east 713.16   west 713.16   east 478.68   west 478.68
task_slot[0]           Metal3  Slot task        east 716.94   west 716.94   east 474.90   west 474.90
task_slot[1]           Metal3  Slot task        east 720.72   west 720.72   east 471.12   west 471.12
task_hist_index[0]     Metal3  Slot task        east 724.50   west 724.50   east 467.34   west 467.34
task_hist_index[1]     Metal3  Slot task        east 728.28   west 728.28   east 463.56   west 463.56
task_hist_index[2]     Metal3  Slot task        east 732.06   west 732.06   east 459.78   west 459.78
task_hist_index[3]     Metal3  Slot task        east 735.84   west 735.84   east 456.00   west 456.00
task_hist_index[4]     Metal3  Slot task        east 739.62   west 739.62   east 452.22   west 452.22
task_phase             Metal3  Slot task        east 743.40   west 743.40   east 448.44   west 448.44
task_fresh             Metal3  Slot task        east 747.18   west 747.18   east 444.66   west 444.66
task_zero              Metal3  Slot task        east 750.96   west 750.96   east 440.88   west 440.88
task_step[0]           Metal3  Slot task        east 754.74   west 754.74   east 437.10   west 437.10
task_step[1]           Metal3  Slot task        east 758.52   west 758.52   east 433.32   west 433.32
task_step[2]           Metal3  Slot task        east 762.30   west 762.30   east 429.54   west 429.54
task_step[3]           Metal3  Slot task        east 766.08   west 766.08   east 425.76   west 425.76
task_step[4]           Metal3  Slot task        east 769.86   west 769.86   east 421.98   west 421.98
task_step[5]           Metal3  Slot task        east 773.64   west 773.64   east 418.20   west 418.20
task_step[6]           Metal3  Slot task        east 777.42   west 777.42   east 414.42   west 414.42
task_step[7]           Metal3  Slot task        east 781.20   west 781.20   east 410.64   west 410.64
task_step[8]           Metal3  Slot task        east 784.98   west 784.98   east 406.86   west 406.86
task_step[9]           Metal3  Slot task        east 788.76   west 788.76   east 403.08   west 403.08
task_step[10]          Metal3  Slot task        east 792.54   west 792.54   east 399.30   west 399.30
task_step[11]          Metal3  Slot task        east 796.32   west 796.32   east 395.52   west 395.52
task_step[12]          Metal3  Slot task        east 800.10   west 800.10   east 391.74   west 391.74
task_step[13]          Metal3  Slot task        east 803.88   west 803.88   east 387.96   west 387.96
task_step[14]          Metal3  Slot task        east 807.66   west 807.66   east 384.18   west 384.18
task_step[15]          Metal3  Slot task        east 811.44   west 811.44   east 380.40   west 380.40
task_reg[0]            Metal3  Slot task        east 815.22   west 815.22   east 376.62   west 376.62
task_reg[1]            Metal3  Slot task        east 819.00   west 819.00   east 372.84   west 372.84
task_reg[2]            Metal3  Slot task        east 822.78   west 822.78   east 369.06   west 369.06
task_reg[3]            Metal3  Slot task        east 826.56   west 826.56   east 365.28   west 365.28
task_reg[4]            Metal3  Slot task        east 830.34   west 830.34   east 361.50   west 361.50
task_reg[5]            Metal3  Slot task        east 834.12   west 834.12   east 357.72   west 357.72
task_reg[6]            Metal3  Slot task        east 837.90   west 837.90   east 353.94   west 353.94
task_reg[7]            Metal3  Slot task        east 841.68   west 841.68   east 350.16   west 350.16
task_reg[8]            Metal3  Slot task        east 845.46   west 845.46   east 346.38   west 346.38
task_reg[9]            Metal3  Slot task        east 849.24   west 849.24   east 342.60   west 342.60
task_reg[10]           Metal3  Slot task        east 853.02   west 853.02   east 338.82   west 338.82
task_reg[11]           Metal3  Slot task        east 856.80   west 856.80   east 335.04   west 335.04
task_reg[12]           Metal3  Slot task        east 860.58   west 860.58   east 331.26   west 331.26
task_reg[13]           Metal3  Slot task        east 864.36   west 864.36   east 327.48   west 327.48
task_reg[14]           Metal3  Slot task        east 868.14   west 868.14   east 323.70   west 323.70
task_reg[15]           Metal3  Slot task        east 871.92   west 871.92   east 319.92   west 319.92
task_freeze            Metal3  Slot task        east 875.70   west 875.70   east 316.14   west 316.14
task_busy              Metal3  Slot task        east 879.48   west 879.48   east 312.36   west 312.36
task_quiet             Metal3  Slot task        east 883.26   west 883.26   east 308.58   west 308.58
task_start             Metal3  Slot task        east 887.04   west 887.04   east 304.80   west 304.80
res_valid              Metal3  Residual         east 890.82   west 890.82   east 301.02   west 301.02
res_subband[0]         Metal3  Residual         east 894.60   west 894.60   east 297.24   west 297.24
res_subband[1]         Metal3  Residual         east 898.38   west 898.38   east 293.46   west 293.46
res_subband[2]         Metal3  Residual         east 902.16   west 902.16   east 289.68   west 289.68
res_subband[3]         Metal3  Residual         east 905.94   west 905.94   east 285.90   west 285.90
res_data[0]            Metal3  Residual         east 909.72   west 909.72   east 282.12   west 282.12
res_data[1]            Metal3  Residual         east 913.50   west 913.50   east 278.34   west 278.34
res_data[2]            Metal3  Residual         east 917.28   west 917.28   east 274.56   west 274.56
res_data[3]            Metal3  Residual         east 921.06   west 921.06   east 270.78   west 270.78
res_data[4]            Metal3  Residual         east 924.84   west 924.84   east 267.00   west 267.00
res_data[5]            Metal3  Residual         east 928.62   west 928.62   east 263.22   west 263.22
res_data[6]            Metal3  Residual         east 932.40   west 932.40   east 259.44   west 259.44
res_data[7]            Metal3  Residual         east 936.18   west 936.18   east 255.66   west 255.66
res_data[8]            Metal3  Residual         east 939.96   west 939.96   east 251.88   west 251.88
res_data[9]            Metal3  Residual         east 943.74   west 943.74   east 248.10   west 248.10
res_data[10]           Metal3  Residual         east 947.52   west 947.52   east 244.32   west 244.32
res_data[11]           Metal3  Residual         east 951.30   west 951.30   east 240.54   west 240.54
res_data[12]           Metal3  Residual         east 955.08   west 955.08   east 236.76   west 236.76
res_data[13]           Metal3  Residual         east 958.86   west 958.86   east 232.98   west 232.98
res_data[14]           Metal3  Residual         east 962.64   west 962.64   east 229.20   west 229.20
res_data[15]           Metal3  Residual         east 966.42   west 966.42   east 225.42   west 225.42
res_data[16]           Metal3  Residual         east 970.20   west 970.20   east 221.64   west 221.64
res_data[17]           Metal3  Residual         east 973.98   west 973.98   east 217.86   west 217.86
res_data[18]           Metal3  Residual         east 977.76   west 977.76   east 214.08   west 214.08
res_data[19]           Metal3  Residual         east 981.54   west 981.54   east 210.30   west 210.30
res_data[20]           Metal3  Residual         east 985.32   west 985.32   east 206.52   west 206.52
res_data[21]           Metal3  Residual         east 989.10   west 989.10   east 202.74   west 202.74
res_data[22]           Metal3  Residual         east 992.88   west 992.88   east 198.96   west 198.96
res_data[23]           Metal3  Residual         east 996.66   west 996.66   east 195.18   west 195.18
res_data[24]           Metal3  Residual         east 1000.44  west 1000.44  east 191.40   west 191.40
res_data[25]           Metal3  Residual         east 1004.22  west 1004.22  east 187.62   west 187.62
res_data[26]           Metal3  Residual         east 1008.00  west 1008.00  east 183.84   west 183.84
res_data[27]           Metal3  Residual         east 1011.78  west 1011.78  east 180.06   west 180.06
res_data[28]           Metal3  Residual         east 1015.56  west 1015.56  east 176.28   west 176.28
res_data[29]           Metal3  Residual         east 1019.34  west 1019.34  east 172.50   west 172.50
res_data[30]           Metal3  Residual         east 1023.12  west 1023.12  east 168.72   west 168.72
res_data[31]           Metal3  Residual         east 1026.90  west 1026.90  east 164.94   west 164.94
scan_en                Metal3  Test             east 1030.68  west 1030.68  east 161.16   west 161.16
test_mode              Metal3  Test             east 1034.46  west 1034.46  east 157.38   west 157.38
scan_in[0]             Metal3  Test             east 1038.24  west 1038.24  east 153.60   west 153.60
scan_in[1]             Metal3  Test             east 1042.02  west 1042.02  east 149.82   west 149.82
scan_out[0]            Metal3  Test             east 1045.80  west 1045.80  east 146.04   west 146.04
scan_out[1]            Metal3  Test             east 1049.58  west 1049.58  east 142.26   west 142.26
=====================  ======  ===============  ============  ============  ============  ============

===  ======  ======  =====  ===========  ==========  ===========  ==========
Pin  Layer   Straps  Width  First at R0  Last at R0  First at MX  Last at MX
===  ======  ======  =====  ===========  ==========  ===========  ==========
VDD  Metal5  29      2.20   37.56        1157.56     34.28        1154.28
VSS  Metal5  30      2.20   17.56        1177.56     14.28        1174.28
===  ======  ======  =====  ===========  ==========  ===========  ==========

Strap heights are of the strap centre from the south edge. MY keeps the heights of R0 and R180 those of MX.

.. pin-order end

Clock and reset
---------------

``clk`` is the only clock. It runs at 7.5 ns in mode ``func`` and at 50 ns
(20 MHz) in mode ``shift``. The constraints use a clock uncertainty of
225 ps for setup and 50 ps for hold. Clock gates at the roots of the
engines and filterbanks are inside the block, and the clock tree of the
block balances their insertion delay.

``rst_n`` is asynchronous and active low, and a two-stage synchronizer
inside the block releases it. You must hold it low for at least 4 cycles
of ``clk`` with the clock running, two for the synchronizer and two for the
clock-gate latches. After the release the block clears its 11 memories in
256 cycles. During the reset and the clear, ``rx_ready``, ``ref_ready`` and
``out_valid`` are low, and you can start both input streams once the ready
signals rise.

A reset drops any word in flight, and a status packet can end without its
last word. Reset the RX front end and the TX path interface together with
the block to avoid a partner that waits for the rest of a packet.

Streams
-------

The three streams follow the usual valid and ready rules, and a ready
output does not depend combinationally on the valid input. The budgets
below are the external part of the 7.5 ns period, counted from the mean
clock arrival, with 0 ns as the minimum for hold. The handshake output of
each stream has the same budget as its data.

=======================================  ===============  ===============
Ports                                    Input delay      Output delay
=======================================  ===============  ===============
``rx_*``                                 3.4 ns           3.4 ns
``ref_*``                                3.8 ns           3.8 ns
``out_*``                                3.0 ns           3.0 ns
other ports in ``func``                  3.8 ns           3.8 ns
all ports in ``shift``                   20 ns            20 ns
=======================================  ===============  ===============

The constraints drive the inputs with sg13g2_buf_4 and load the outputs
with 15 fF.

Both input streams carry 16-bit I and Q samples at 15.36 Msps, one sample
per 8.68 cycles on average. When saturated, the block takes 18.7 Msps at
6 taps and 16.9 Msps at 7. The output carries one residual sample for each
RX sample, in blocks of eight, with status packets only between blocks.
With no band cancelled, output sample k reproduces RX sample k - 56.

The end-to-end latency from an RX sample to its residual is specified at
5.0 us or less. The limit holds only under the following conditions:

* The reference sample that completes a frame of eight samples must arrive
  no later than the RX sample that completes it. A later reference adds
  its delay to the latency.
* ``out_ready`` must stay high. A stall of the output adds its length.
* Configuration words must delay the RX sample that completes a frame by
  at most six cycles. Each packet word takes the RX port for one cycle, and
  a packet that waits at the port (section "Configuration") holds the
  samples behind it. At 15.36 Msps this holds when that sample waits
  behind at most six packet words, at most four read packets arrive in any
  60 cycles, and no write or malformed packet follows a read packet within
  60 cycles.

When ``out_ready`` is low, the block holds its frames and then lowers
``rx_ready`` and ``ref_ready``, and no sample is lost. The same happens
when the reference stops. The RX port stops once its input side is
full, and configuration packets in the RX stream wait with the samples.

Configuration
-------------

After the clear, the registers hold their reset values, and the block
cancels from the first frame with them.

==============  ===============  ==========================================
Register        Reset value      Meaning
==============  ===============  ==========================================
CONTROL         0x00000000       not squelched, not frozen
PLAN            0x00000C00       first band 0, 12 active bands
STEP            0x00001000       step size 1/16
REGULARIZE      0x00000100       regularization 256
==============  ===============  ==========================================

To set your own values, send one write packet for registers 0 to 3 ahead of
the first RX sample. Its header is 0x10000004, followed by the four data
words. Written values are taken at the first frame of phase 0 whose first
RX sample follows the last word of the packet. That frame is a quiet frame
(no adaptation), and the values apply from the next frame, in which every
active band restarts its Gram terms.

Write packets can follow each other closely. Packets taken at the same
frame are merged, and a write packet waits at the RX port when two earlier
packets wait for two different frames. The reply to a read packet is a
status packet with ``out_tag`` high on every word and ``out_last`` on the
last. The block queues up to four read packets and sends their replies in
order between output blocks. A fifth read packet waits at the RX port until
the first reply has left, and a write or malformed packet waits there until
every earlier reply has left, so that each reply returns the values written
before its read packet.

Read STATUS after start-up. ``packet_error`` reports a malformed or
truncated packet, which changed no register. ``bank_conflict`` must stay
at 0, and a 1 points to a fault in the block. Writing 1 to a bit clears it.

Squelch and freeze
------------------

Set squelch (CONTROL bit 0) while the repeater must not transmit the
residual. The output then carries zero samples, one block of eight for
each eight RX and reference samples accepted, so keep both input streams
running. The filterbanks, the history and the engines stop, and their
clocks are gated. When you clear squelch, the output stays zero for 24
frames (192 samples) from the frame that takes the change, while the
filterbanks and history refill. Cancellation then resumes with the
coefficients that were kept.

Freeze (CONTROL bit 1) stops the adaptation and keeps the coefficients,
while the residual is still computed. Squelch and freeze together are the
idle state, for which the standard-cell power target is at most 15% of full
load. A change of PLAN or of squelch acts at the frame F that the
specification defines (section "Changes"). Frame F is a quiet frame with no
update or write-back, so the change costs no time.

Test interface
--------------

The block has full scan with muxed-D flops.

======  ============  ===========  =============  =====================
Mode    Period        ``scan_en``  ``test_mode``  Use
======  ============  ===========  =============  =====================
func    7.5 ns        0            0              normal operation
shift   50 ns         1            1              scan shift
======  ============  ===========  =============  =====================

``test_mode`` opens the root clock gates of each unit and drives the flop
resets straight from ``rst_n``, so hold ``rst_n`` high while you shift.
``scan_en`` opens the fine-grained clock gates that synthesis infers, so
that every flop is clocked on each shift cycle while capture cycles keep
their functional enables. The 12 chains are
stitched by placement.

=========================================  ==========================
``scan_in`` and ``scan_out`` bits          Chains through
=========================================  ==========================
1:0                                        ``u_engine0``
3:2                                        ``u_engine1``
5:4                                        ``u_engine2``
7:6                                        ``u_engine3``
11:8                                       the top
=========================================  ==========================

Power
-----

The block has one supply pair, VDD and VSS, at 1.2 V nominal, and its
timing is specified at the slow corner of 1.08 V. Its grid is Metal1 rails with TopMetal1 and
TopMetal2 straps, and you connect the chip grid to the TopMetal2 straps.
The engines take their supply from Metal5 pins joined from TopMetal1, and
the SRAMs from a Metal5 macro grid.

The static IR-drop limit of 3% per rail is split into 1.0% in the
engines and 2.0% in the top, and each level's sign-off holds it to its
share at the workload's power (``ir_drop_pct`` in its locked limits). The
drop in the chip grid adds to these, so budget it at the chip level.

Status
------

The figures of this block (area, timing, power and latency) come from the
runs recorded under ``runs/``. The bank latency of the 16 engine-bank pairs
is given in the Bank latency document. The tables generated into this
guide name the views they were measured on. Sign-off is not reached yet,
and the open items are listed in the README of the repository, section
"Open items".
