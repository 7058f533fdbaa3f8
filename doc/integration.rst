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
where each lands in the four placements. It was generated from the
planning LEF of the engine on its 1,343.04 um die (run engine_v2_grt), and
the stages after global routing move no pin or strap.

.. pin-order begin: generated by scripts/pin_order.py from the engine LEF, do not edit by hand

The engine is 1343.04 x 1343.04 um. Offsets are of the pin centre in um, from the south end of an east or west edge of the placed instance.

=====================  ======  ===============  ===========  ===========  ============  ============
Pin                    Layer   Interface        R0           MY           MX            R180
=====================  ======  ===============  ===========  ===========  ============  ============
bank_rsp_valid         Metal3  Bank return      east 6.30    west 6.30    east 1336.74  west 1336.74
bank_rsp_data[0]       Metal3  Bank return      east 8.40    west 8.40    east 1334.64  west 1334.64
bank_rsp_data[1]       Metal3  Bank return      east 10.50   west 10.50   east 1332.54  west 1332.54
bank_rsp_data[2]       Metal3  Bank return      east 12.60   west 12.60   east 1330.44  west 1330.44
bank_rsp_data[3]       Metal3  Bank return      east 14.70   west 14.70   east 1328.34  west 1328.34
bank_rsp_data[4]       Metal3  Bank return      east 16.80   west 16.80   east 1326.24  west 1326.24
bank_rsp_data[5]       Metal3  Bank return      east 18.90   west 18.90   east 1324.14  west 1324.14
bank_rsp_data[6]       Metal3  Bank return      east 21.00   west 21.00   east 1322.04  west 1322.04
bank_rsp_data[7]       Metal3  Bank return      east 23.10   west 23.10   east 1319.94  west 1319.94
bank_rsp_data[8]       Metal3  Bank return      east 25.20   west 25.20   east 1317.84  west 1317.84
bank_rsp_data[9]       Metal3  Bank return      east 27.30   west 27.30   east 1315.74  west 1315.74
bank_rsp_data[10]      Metal3  Bank return      east 29.40   west 29.40   east 1313.64  west 1313.64
bank_rsp_data[11]      Metal3  Bank return      east 31.50   west 31.50   east 1311.54  west 1311.54
bank_rsp_data[12]      Metal3  Bank return      east 33.60   west 33.60   east 1309.44  west 1309.44
bank_rsp_data[13]      Metal3  Bank return      east 35.70   west 35.70   east 1307.34  west 1307.34
bank_rsp_data[14]      Metal3  Bank return      east 37.80   west 37.80   east 1305.24  west 1305.24
bank_rsp_data[15]      Metal3  Bank return      east 39.90   west 39.90   east 1303.14  west 1303.14
bank_rsp_data[16]      Metal3  Bank return      east 42.00   west 42.00   east 1301.04  west 1301.04
bank_rsp_data[17]      Metal3  Bank return      east 44.10   west 44.10   east 1298.94  west 1298.94
bank_rsp_data[18]      Metal3  Bank return      east 46.20   west 46.20   east 1296.84  west 1296.84
bank_rsp_data[19]      Metal3  Bank return      east 48.30   west 48.30   east 1294.74  west 1294.74
bank_rsp_data[20]      Metal3  Bank return      east 50.40   west 50.40   east 1292.64  west 1292.64
bank_rsp_data[21]      Metal3  Bank return      east 52.50   west 52.50   east 1290.54  west 1290.54
bank_rsp_data[22]      Metal3  Bank return      east 54.60   west 54.60   east 1288.44  west 1288.44
bank_rsp_data[23]      Metal3  Bank return      east 56.70   west 56.70   east 1286.34  west 1286.34
bank_rsp_data[24]      Metal3  Bank return      east 58.80   west 58.80   east 1284.24  west 1284.24
bank_rsp_data[25]      Metal3  Bank return      east 60.90   west 60.90   east 1282.14  west 1282.14
bank_rsp_data[26]      Metal3  Bank return      east 63.00   west 63.00   east 1280.04  west 1280.04
bank_rsp_data[27]      Metal3  Bank return      east 65.10   west 65.10   east 1277.94  west 1277.94
bank_rsp_data[28]      Metal3  Bank return      east 67.20   west 67.20   east 1275.84  west 1275.84
bank_rsp_data[29]      Metal3  Bank return      east 69.30   west 69.30   east 1273.74  west 1273.74
bank_rsp_data[30]      Metal3  Bank return      east 71.40   west 71.40   east 1271.64  west 1271.64
bank_rsp_data[31]      Metal3  Bank return      east 73.50   west 73.50   east 1269.54  west 1269.54
bank_rsp_data[32]      Metal3  Bank return      east 75.60   west 75.60   east 1267.44  west 1267.44
bank_rsp_data[33]      Metal3  Bank return      east 77.70   west 77.70   east 1265.34  west 1265.34
bank_rsp_data[34]      Metal3  Bank return      east 79.80   west 79.80   east 1263.24  west 1263.24
bank_rsp_data[35]      Metal3  Bank return      east 81.90   west 81.90   east 1261.14  west 1261.14
bank_rsp_data[36]      Metal3  Bank return      east 84.00   west 84.00   east 1259.04  west 1259.04
bank_rsp_data[37]      Metal3  Bank return      east 86.10   west 86.10   east 1256.94  west 1256.94
bank_rsp_data[38]      Metal3  Bank return      east 88.20   west 88.20   east 1254.84  west 1254.84
bank_rsp_data[39]      Metal3  Bank return      east 90.30   west 90.30   east 1252.74  west 1252.74
bank_rsp_data[40]      Metal3  Bank return      east 92.40   west 92.40   east 1250.64  west 1250.64
bank_rsp_data[41]      Metal3  Bank return      east 94.50   west 94.50   east 1248.54  west 1248.54
bank_rsp_data[42]      Metal3  Bank return      east 96.60   west 96.60   east 1246.44  west 1246.44
bank_rsp_data[43]      Metal3  Bank return      east 98.70   west 98.70   east 1244.34  west 1244.34
bank_rsp_data[44]      Metal3  Bank return      east 100.80  west 100.80  east 1242.24  west 1242.24
bank_rsp_data[45]      Metal3  Bank return      east 102.90  west 102.90  east 1240.14  west 1240.14
bank_rsp_data[46]      Metal3  Bank return      east 105.00  west 105.00  east 1238.04  west 1238.04
bank_rsp_data[47]      Metal3  Bank return      east 107.10  west 107.10  east 1235.94  west 1235.94
bank_rsp_data[48]      Metal3  Bank return      east 109.20  west 109.20  east 1233.84  west 1233.84
bank_rsp_data[49]      Metal3  Bank return      east 111.30  west 111.30  east 1231.74  west 1231.74
bank_rsp_data[50]      Metal3  Bank return      east 113.40  west 113.40  east 1229.64  west 1229.64
bank_rsp_data[51]      Metal3  Bank return      east 115.50  west 115.50  east 1227.54  west 1227.54
bank_rsp_data[52]      Metal3  Bank return      east 117.60  west 117.60  east 1225.44  west 1225.44
bank_rsp_data[53]      Metal3  Bank return      east 119.70  west 119.70  east 1223.34  west 1223.34
bank_rsp_data[54]      Metal3  Bank return      east 121.80  west 121.80  east 1221.24  west 1221.24
bank_rsp_data[55]      Metal3  Bank return      east 123.90  west 123.90  east 1219.14  west 1219.14
bank_rsp_data[56]      Metal3  Bank return      east 126.00  west 126.00  east 1217.04  west 1217.04
bank_rsp_data[57]      Metal3  Bank return      east 128.10  west 128.10  east 1214.94  west 1214.94
bank_rsp_data[58]      Metal3  Bank return      east 130.20  west 130.20  east 1212.84  west 1212.84
bank_rsp_data[59]      Metal3  Bank return      east 132.30  west 132.30  east 1210.74  west 1210.74
bank_rsp_data[60]      Metal3  Bank return      east 134.40  west 134.40  east 1208.64  west 1208.64
bank_rsp_data[61]      Metal3  Bank return      east 136.50  west 136.50  east 1206.54  west 1206.54
bank_rsp_data[62]      Metal3  Bank return      east 138.60  west 138.60  east 1204.44  west 1204.44
bank_rsp_data[63]      Metal3  Bank return      east 140.70  west 140.70  east 1202.34  west 1202.34
bank_rsp_data[64]      Metal3  Bank return      east 142.80  west 142.80  east 1200.24  west 1200.24
bank_rsp_data[65]      Metal3  Bank return      east 144.90  west 144.90  east 1198.14  west 1198.14
bank_rsp_data[66]      Metal3  Bank return      east 147.00  west 147.00  east 1196.04  west 1196.04
bank_rsp_data[67]      Metal3  Bank return      east 149.10  west 149.10  east 1193.94  west 1193.94
bank_rsp_data[68]      Metal3  Bank return      east 151.20  west 151.20  east 1191.84  west 1191.84
bank_rsp_data[69]      Metal3  Bank return      east 153.30  west 153.30  east 1189.74  west 1189.74
bank_rsp_data[70]      Metal3  Bank return      east 155.40  west 155.40  east 1187.64  west 1187.64
bank_rsp_data[71]      Metal3  Bank return      east 157.50  west 157.50  east 1185.54  west 1185.54
bank_rsp_data[72]      Metal3  Bank return      east 159.60  west 159.60  east 1183.44  west 1183.44
bank_rsp_data[73]      Metal3  Bank return      east 161.70  west 161.70  east 1181.34  west 1181.34
bank_rsp_data[74]      Metal3  Bank return      east 163.80  west 163.80  east 1179.24  west 1179.24
bank_rsp_data[75]      Metal3  Bank return      east 165.90  west 165.90  east 1177.14  west 1177.14
bank_rsp_data[76]      Metal3  Bank return      east 168.00  west 168.00  east 1175.04  west 1175.04
bank_rsp_data[77]      Metal3  Bank return      east 170.10  west 170.10  east 1172.94  west 1172.94
bank_rsp_data[78]      Metal3  Bank return      east 172.20  west 172.20  east 1170.84  west 1170.84
bank_rsp_data[79]      Metal3  Bank return      east 174.30  west 174.30  east 1168.74  west 1168.74
bank_rsp_data[80]      Metal3  Bank return      east 176.40  west 176.40  east 1166.64  west 1166.64
bank_rsp_data[81]      Metal3  Bank return      east 178.50  west 178.50  east 1164.54  west 1164.54
bank_rsp_data[82]      Metal3  Bank return      east 180.60  west 180.60  east 1162.44  west 1162.44
bank_rsp_data[83]      Metal3  Bank return      east 182.70  west 182.70  east 1160.34  west 1160.34
bank_rsp_data[84]      Metal3  Bank return      east 184.80  west 184.80  east 1158.24  west 1158.24
bank_rsp_data[85]      Metal3  Bank return      east 186.90  west 186.90  east 1156.14  west 1156.14
bank_rsp_data[86]      Metal3  Bank return      east 189.00  west 189.00  east 1154.04  west 1154.04
bank_rsp_data[87]      Metal3  Bank return      east 191.10  west 191.10  east 1151.94  west 1151.94
bank_rsp_data[88]      Metal3  Bank return      east 193.20  west 193.20  east 1149.84  west 1149.84
bank_rsp_data[89]      Metal3  Bank return      east 195.30  west 195.30  east 1147.74  west 1147.74
bank_rsp_data[90]      Metal3  Bank return      east 197.40  west 197.40  east 1145.64  west 1145.64
bank_rsp_data[91]      Metal3  Bank return      east 199.50  west 199.50  east 1143.54  west 1143.54
bank_rsp_data[92]      Metal3  Bank return      east 201.60  west 201.60  east 1141.44  west 1141.44
bank_rsp_data[93]      Metal3  Bank return      east 203.70  west 203.70  east 1139.34  west 1139.34
bank_rsp_data[94]      Metal3  Bank return      east 205.80  west 205.80  east 1137.24  west 1137.24
bank_rsp_data[95]      Metal3  Bank return      east 207.90  west 207.90  east 1135.14  west 1135.14
bank_req_valid         Metal3  Bank request     east 210.00  west 210.00  east 1133.04  west 1133.04
bank_req_write         Metal3  Bank request     east 212.10  west 212.10  east 1130.94  west 1130.94
bank_req_bank[0]       Metal3  Bank request     east 214.20  west 214.20  east 1128.84  west 1128.84
bank_req_bank[1]       Metal3  Bank request     east 216.30  west 216.30  east 1126.74  west 1126.74
bank_req_coef_addr[0]  Metal3  Bank request     east 218.40  west 218.40  east 1124.64  west 1124.64
bank_req_coef_addr[1]  Metal3  Bank request     east 220.50  west 220.50  east 1122.54  west 1122.54
bank_req_coef_addr[2]  Metal3  Bank request     east 222.60  west 222.60  east 1120.44  west 1120.44
bank_req_coef_addr[3]  Metal3  Bank request     east 224.70  west 224.70  east 1118.34  west 1118.34
bank_req_coef_addr[4]  Metal3  Bank request     east 226.80  west 226.80  east 1116.24  west 1116.24
bank_req_coef_addr[5]  Metal3  Bank request     east 228.90  west 228.90  east 1114.14  west 1114.14
bank_req_hist_addr[0]  Metal3  Bank request     east 231.00  west 231.00  east 1112.04  west 1112.04
bank_req_hist_addr[1]  Metal3  Bank request     east 233.10  west 233.10  east 1109.94  west 1109.94
bank_req_hist_addr[2]  Metal3  Bank request     east 235.20  west 235.20  east 1107.84  west 1107.84
bank_req_hist_addr[3]  Metal3  Bank request     east 237.30  west 237.30  east 1105.74  west 1105.74
bank_req_hist_addr[4]  Metal3  Bank request     east 239.40  west 239.40  east 1103.64  west 1103.64
bank_req_hist_addr[5]  Metal3  Bank request     east 241.50  west 241.50  east 1101.54  west 1101.54
bank_req_hist_addr[6]  Metal3  Bank request     east 243.60  west 243.60  east 1099.44  west 1099.44
bank_req_hist_addr[7]  Metal3  Bank request     east 245.70  west 245.70  east 1097.34  west 1097.34
bank_req_wdata[0]      Metal3  Bank request     east 247.80  west 247.80  east 1095.24  west 1095.24
bank_req_wdata[1]      Metal3  Bank request     east 249.90  west 249.90  east 1093.14  west 1093.14
bank_req_wdata[2]      Metal3  Bank request     east 252.00  west 252.00  east 1091.04  west 1091.04
bank_req_wdata[3]      Metal3  Bank request     east 254.10  west 254.10  east 1088.94  west 1088.94
bank_req_wdata[4]      Metal3  Bank request     east 256.20  west 256.20  east 1086.84  west 1086.84
bank_req_wdata[5]      Metal3  Bank request     east 258.30  west 258.30  east 1084.74  west 1084.74
bank_req_wdata[6]      Metal3  Bank request     east 260.40  west 260.40  east 1082.64  west 1082.64
bank_req_wdata[7]      Metal3  Bank request     east 262.50  west 262.50  east 1080.54  west 1080.54
bank_req_wdata[8]      Metal3  Bank request     east 264.60  west 264.60  east 1078.44  west 1078.44
bank_req_wdata[9]      Metal3  Bank request     east 266.70  west 266.70  east 1076.34  west 1076.34
bank_req_wdata[10]     Metal3  Bank request     east 268.80  west 268.80  east 1074.24  west 1074.24
bank_req_wdata[11]     Metal3  Bank request     east 270.90  west 270.90  east 1072.14  west 1072.14
bank_req_wdata[12]     Metal3  Bank request     east 273.00  west 273.00  east 1070.04  west 1070.04
bank_req_wdata[13]     Metal3  Bank request     east 275.10  west 275.10  east 1067.94  west 1067.94
bank_req_wdata[14]     Metal3  Bank request     east 277.20  west 277.20  east 1065.84  west 1065.84
bank_req_wdata[15]     Metal3  Bank request     east 279.30  west 279.30  east 1063.74  west 1063.74
bank_req_wdata[16]     Metal3  Bank request     east 281.40  west 281.40  east 1061.64  west 1061.64
bank_req_wdata[17]     Metal3  Bank request     east 283.50  west 283.50  east 1059.54  west 1059.54
bank_req_wdata[18]     Metal3  Bank request     east 285.60  west 285.60  east 1057.44  west 1057.44
bank_req_wdata[19]     Metal3  Bank request     east 287.70  west 287.70  east 1055.34  west 1055.34
bank_req_wdata[20]     Metal3  Bank request     east 289.80  west 289.80  east 1053.24  west 1053.24
bank_req_wdata[21]     Metal3  Bank request     east 291.90  west 291.90  east 1051.14  west 1051.14
bank_req_wdata[22]     Metal3  Bank request     east 294.00  west 294.00  east 1049.04  west 1049.04
bank_req_wdata[23]     Metal3  Bank request     east 296.10  west 296.10  east 1046.94  west 1046.94
bank_req_wdata[24]     Metal3  Bank request     east 298.20  west 298.20  east 1044.84  west 1044.84
bank_req_wdata[25]     Metal3  Bank request     east 300.30  west 300.30  east 1042.74  west 1042.74
bank_req_wdata[26]     Metal3  Bank request     east 302.40  west 302.40  east 1040.64  west 1040.64
bank_req_wdata[27]     Metal3  Bank request     east 304.50  west 304.50  east 1038.54  west 1038.54
bank_req_wdata[28]     Metal3  Bank request     east 306.60  west 306.60  east 1036.44  west 1036.44
bank_req_wdata[29]     Metal3  Bank request     east 308.70  west 308.70  east 1034.34  west 1034.34
bank_req_wdata[30]     Metal3  Bank request     east 310.80  west 310.80  east 1032.24  west 1032.24
bank_req_wdata[31]     Metal3  Bank request     east 312.90  west 312.90  east 1030.14  west 1030.14
bank_req_wdata[32]     Metal3  Bank request     east 315.00  west 315.00  east 1028.04  west 1028.04
bank_req_wdata[33]     Metal3  Bank request     east 317.10  west 317.10  east 1025.94  west 1025.94
bank_req_wdata[34]     Metal3  Bank request     east 319.20  west 319.20  east 1023.84  west 1023.84
bank_req_wdata[35]     Metal3  Bank request     east 321.30  west 321.30  east 1021.74  west 1021.74
bank_req_wdata[36]     Metal3  Bank request     east 323.40  west 323.40  east 1019.64  west 1019.64
bank_req_wdata[37]     Metal3  Bank request     east 325.50  west 325.50  east 1017.54  west 1017.54
bank_req_wdata[38]     Metal3  Bank request     east 327.60  west 327.60  east 1015.44  west 1015.44
bank_req_wdata[39]     Metal3  Bank request     east 329.70  west 329.70  east 1013.34  west 1013.34
bank_req_wdata[40]     Metal3  Bank request     east 331.80  west 331.80  east 1011.24  west 1011.24
bank_req_wdata[41]     Metal3  Bank request     east 333.90  west 333.90  east 1009.14  west 1009.14
bank_req_wdata[42]     Metal3  Bank request     east 336.00  west 336.00  east 1007.04  west 1007.04
bank_req_wdata[43]     Metal3  Bank request     east 338.10  west 338.10  east 1004.94  west 1004.94
bank_req_wdata[44]     Metal3  Bank request     east 340.20  west 340.20  east 1002.84  west 1002.84
bank_req_wdata[45]     Metal3  Bank request     east 342.30  west 342.30  east 1000.74  west 1000.74
bank_req_wdata[46]     Metal3  Bank request     east 344.40  west 344.40  east 998.64   west 998.64
bank_req_wdata[47]     Metal3  Bank request     east 346.50  west 346.50  east 996.54   west 996.54
bank_req_wdata[48]     Metal3  Bank request     east 348.60  west 348.60  east 994.44   west 994.44
bank_req_wdata[49]     Metal3  Bank request     east 350.70  west 350.70  east 992.34   west 992.34
bank_req_wdata[50]     Metal3  Bank request     east 352.80  west 352.80  east 990.24   west 990.24
bank_req_wdata[51]     Metal3  Bank request     east 354.90  west 354.90  east 988.14   west 988.14
bank_req_wdata[52]     Metal3  Bank request     east 357.00  west 357.00  east 986.04   west 986.04
bank_req_wdata[53]     Metal3  Bank request     east 359.10  west 359.10  east 983.94   west 983.94
bank_req_wdata[54]     Metal3  Bank request     east 361.20  west 361.20  east 981.84   west 981.84
bank_req_wdata[55]     Metal3  Bank request     east 363.30  west 363.30  east 979.74   west 979.74
bank_req_wdata[56]     Metal3  Bank request     east 365.40  west 365.40  east 977.64   west 977.64
bank_req_wdata[57]     Metal3  Bank request     east 367.50  west 367.50  east 975.54   west 975.54
bank_req_wdata[58]     Metal3  Bank request     east 369.60  west 369.60  east 973.44   west 973.44
bank_req_wdata[59]     Metal3  Bank request     east 371.70  west 371.70  east 971.34   west 971.34
bank_req_wdata[60]     Metal3  Bank request     east 373.80  west 373.80  east 969.24   west 969.24
bank_req_wdata[61]     Metal3  Bank request     east 375.90  west 375.90  east 967.14   west 967.14
bank_req_wdata[62]     Metal3  Bank request     east 378.00  west 378.00  east 965.04   west 965.04
bank_req_wdata[63]     Metal3  Bank request     east 380.10  west 380.10  east 962.94   west 962.94
clk                    Metal3  Clock and reset  east 382.20  west 382.20  east 960.84   west 960.84
rst_n                  Metal3  Clock and reset  east 384.30  west 384.30  east 958.74   west 958.74
task_valid             Metal3  Slot task        east 386.40  west 386.40  east 956.64   west 956.64
task_subband[0]        Metal3  Slot task        east 388.50  west 388.50  east 954.54   west 954.54
task_subband[1]        Metal3  Slot task        east 390.60  west 390.60  east 952.44   west 952.44
task_subband[2]        Metal3  Slot task        east 392.70  west 392.70  east 950.34   west 950.34
task_subband[3]        Metal3  Slot task        east 394.80  west 394.80  east 948.24   west 948.24
task_bank[0]           Metal3  Slot task        east 396.90  west 396.90  east 946.14   west 946.14
task_bank[1]           Metal3  Slot task        east 399.00  west 399.00  east 944.04   west 944.04
task_slot[0]           Metal3  Slot task        east 401.10  west 401.10  east 941.94   west 941.94
task_slot[1]           Metal3  Slot task        east 403.20  west 403.20  east 939.84   west 939.84
task_hist_index[0]     Metal3  Slot task        east 405.30  west 405.30  east 937.74   west 937.74
task_hist_index[1]     Metal3  Slot task        east 407.40  west 407.40  east 935.64   west 935.64
task_hist_index[2]     Metal3  Slot task        east 409.50  west 409.50  east 933.54   west 933.54
task_hist_index[3]     Metal3  Slot task        east 411.60  west 411.60  east 931.44   west 931.44
task_hist_index[4]     Metal3  Slot task        east 413.70  west 413.70  east 929.34   west 929.34
task_phase             Metal3  Slot task        east 415.80  west 415.80  east 927.24   west 927.24
task_fresh             Metal3  Slot task        east 417.90  west 417.90  east 925.14   west 925.14
task_zero              Metal3  Slot task        east 420.00  west 420.00  east 923.04   west 923.04
task_step[0]           Metal3  Slot task        east 422.10  west 422.10  east 920.94   west 920.94
task_step[1]           Metal3  Slot task        east 424.20  west 424.20  east 918.84   west 918.84
task_step[2]           Metal3  Slot task        east 426.30  west 426.30  east 916.74   west 916.74
task_step[3]           Metal3  Slot task        east 428.40  west 428.40  east 914.64   west 914.64
task_step[4]           Metal3  Slot task        east 430.50  west 430.50  east 912.54   west 912.54
task_step[5]           Metal3  Slot task        east 432.60  west 432.60  east 910.44   west 910.44
task_step[6]           Metal3  Slot task        east 434.70  west 434.70  east 908.34   west 908.34
task_step[7]           Metal3  Slot task        east 436.80  west 436.80  east 906.24   west 906.24
task_step[8]           Metal3  Slot task        east 438.90  west 438.90  east 904.14   west 904.14
task_step[9]           Metal3  Slot task        east 441.00  west 441.00  east 902.04   west 902.04
task_step[10]          Metal3  Slot task        east 443.10  west 443.10  east 899.94   west 899.94
task_step[11]          Metal3  Slot task        east 445.20  west 445.20  east 897.84   west 897.84
task_step[12]          Metal3  Slot task        east 447.30  west 447.30  east 895.74   west 895.74
task_step[13]          Metal3  Slot task        east 449.40  west 449.40  east 893.64   west 893.64
task_step[14]          Metal3  Slot task        east 451.50  west 451.50  east 891.54   west 891.54
task_step[15]          Metal3  Slot task        east 453.60  west 453.60  east 889.44   west 889.44
task_reg[0]            Metal3  Slot task        east 455.70  west 455.70  east 887.34   west 887.34
task_reg[1]            Metal3  Slot task        east 457.80  west 457.80  east 885.24   west 885.24
task_reg[2]            Metal3  Slot task        east 459.90  west 459.90  east 883.14   west 883.14
task_reg[3]            Metal3  Slot task        east 462.00  west 462.00  east 881.04   west 881.04
task_reg[4]            Metal3  Slot task        east 464.10  west 464.10  east 878.94   west 878.94
task_reg[5]            Metal3  Slot task        east 466.20  west 466.20  east 876.84   west 876.84
task_reg[6]            Metal3  Slot task        east 468.30  west 468.30  east 874.74   west 874.74
task_reg[7]            Metal3  Slot task        east 470.40  west 470.40  east 872.64   west 872.64
task_reg[8]            Metal3  Slot task        east 472.50  west 472.50  east 870.54   west 870.54
task_reg[9]            Metal3  Slot task        east 474.60  west 474.60  east 868.44   west 868.44
task_reg[10]           Metal3  Slot task        east 476.70  west 476.70  east 866.34   west 866.34
task_reg[11]           Metal3  Slot task        east 478.80  west 478.80  east 864.24   west 864.24
task_reg[12]           Metal3  Slot task        east 480.90  west 480.90  east 862.14   west 862.14
task_reg[13]           Metal3  Slot task        east 483.00  west 483.00  east 860.04   west 860.04
task_reg[14]           Metal3  Slot task        east 485.10  west 485.10  east 857.94   west 857.94
task_reg[15]           Metal3  Slot task        east 487.20  west 487.20  east 855.84   west 855.84
task_freeze            Metal3  Slot task        east 489.30  west 489.30  east 853.74   west 853.74
task_busy              Metal3  Slot task        east 491.40  west 491.40  east 851.64   west 851.64
task_quiet             Metal3  Slot task        east 493.50  west 493.50  east 849.54   west 849.54
task_start             Metal3  Slot task        east 495.60  west 495.60  east 847.44   west 847.44
res_valid              Metal3  Residual         east 497.70  west 497.70  east 845.34   west 845.34
res_subband[0]         Metal3  Residual         east 499.80  west 499.80  east 843.24   west 843.24
res_subband[1]         Metal3  Residual         east 501.90  west 501.90  east 841.14   west 841.14
res_subband[2]         Metal3  Residual         east 504.00  west 504.00  east 839.04   west 839.04
res_subband[3]         Metal3  Residual         east 506.10  west 506.10  east 836.94   west 836.94
res_data[0]            Metal3  Residual         east 508.20  west 508.20  east 834.84   west 834.84
res_data[1]            Metal3  Residual         east 510.30  west 510.30  east 832.74   west 832.74
res_data[2]            Metal3  Residual         east 512.40  west 512.40  east 830.64   west 830.64
res_data[3]            Metal3  Residual         east 514.50  west 514.50  east 828.54   west 828.54
res_data[4]            Metal3  Residual         east 516.60  west 516.60  east 826.44   west 826.44
res_data[5]            Metal3  Residual         east 518.70  west 518.70  east 824.34   west 824.34
res_data[6]            Metal3  Residual         east 520.80  west 520.80  east 822.24   west 822.24
res_data[7]            Metal3  Residual         east 522.90  west 522.90  east 820.14   west 820.14
res_data[8]            Metal3  Residual         east 525.00  west 525.00  east 818.04   west 818.04
res_data[9]            Metal3  Residual         east 527.10  west 527.10  east 815.94   west 815.94
res_data[10]           Metal3  Residual         east 529.20  west 529.20  east 813.84   west 813.84
res_data[11]           Metal3  Residual         east 531.30  west 531.30  east 811.74   west 811.74
res_data[12]           Metal3  Residual         east 533.40  west 533.40  east 809.64   west 809.64
res_data[13]           Metal3  Residual         east 535.50  west 535.50  east 807.54   west 807.54
res_data[14]           Metal3  Residual         east 537.60  west 537.60  east 805.44   west 805.44
res_data[15]           Metal3  Residual         east 539.70  west 539.70  east 803.34   west 803.34
res_data[16]           Metal3  Residual         east 541.80  west 541.80  east 801.24   west 801.24
res_data[17]           Metal3  Residual         east 543.90  west 543.90  east 799.14   west 799.14
res_data[18]           Metal3  Residual         east 546.00  west 546.00  east 797.04   west 797.04
res_data[19]           Metal3  Residual         east 548.10  west 548.10  east 794.94   west 794.94
res_data[20]           Metal3  Residual         east 550.20  west 550.20  east 792.84   west 792.84
res_data[21]           Metal3  Residual         east 552.30  west 552.30  east 790.74   west 790.74
res_data[22]           Metal3  Residual         east 554.40  west 554.40  east 788.64   west 788.64
res_data[23]           Metal3  Residual         east 556.50  west 556.50  east 786.54   west 786.54
res_data[24]           Metal3  Residual         east 558.60  west 558.60  east 784.44   west 784.44
res_data[25]           Metal3  Residual         east 560.70  west 560.70  east 782.34   west 782.34
res_data[26]           Metal3  Residual         east 562.80  west 562.80  east 780.24   west 780.24
res_data[27]           Metal3  Residual         east 564.90  west 564.90  east 778.14   west 778.14
res_data[28]           Metal3  Residual         east 567.00  west 567.00  east 776.04   west 776.04
res_data[29]           Metal3  Residual         east 569.10  west 569.10  east 773.94   west 773.94
res_data[30]           Metal3  Residual         east 571.20  west 571.20  east 771.84   west 771.84
res_data[31]           Metal3  Residual         east 573.30  west 573.30  east 769.74   west 769.74
scan_en                Metal3  Test             east 575.40  west 575.40  east 767.64   west 767.64
test_mode              Metal3  Test             east 577.50  west 577.50  east 765.54   west 765.54
scan_in[0]             Metal3  Test             east 579.60  west 579.60  east 763.44   west 763.44
scan_in[1]             Metal3  Test             east 581.70  west 581.70  east 761.34   west 761.34
scan_out[0]            Metal3  Test             east 583.80  west 583.80  east 759.24   west 759.24
scan_out[1]            Metal3  Test             east 585.90  west 585.90  east 757.14   west 757.14
=====================  ======  ===============  ===========  ===========  ============  ============

===  ======  ======  =====  ===========  ==========  ===========  ==========
Pin  Layer   Straps  Width  First at R0  Last at R0  First at MX  Last at MX
===  ======  ======  =====  ===========  ==========  ===========  ==========
VDD  Metal5  33      2.20   37.56        1317.56     25.48        1305.48
VSS  Metal5  34      2.20   17.56        1337.56     5.48         1325.48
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
per 8.68 cycles on average. When saturated, the block takes at least
17.7 Msps, and 18.7 Msps with first band 0 and no changes. The output
carries one residual sample for each RX sample, in blocks of eight, with
status packets only between blocks.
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
  behind at most six packet words and at most four read packets arrive in
  any 60 cycles.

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
the first reply has left. Each reply returns the registers as they stood
when its read packet was taken, so a write or a STATUS clear right after a
read shows only in later replies.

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
frames (192 samples) after the frame that takes the change, while the
filterbanks and history refill. Cancellation then resumes with the
coefficients that were kept, and a band that was not active before the
squelch starts from zero.

Freeze (CONTROL bit 1) stops the adaptation and keeps the coefficients,
while the residual is still computed. Squelch and freeze together are the
idle state, for which the standard-cell power target is at most 15% of full
load. A change of PLAN or of squelch acts at the frame F that the
specification defines (section "Changes"). Frame F is a quiet frame with no
update or write-back, so the change adds no latency at 15.36 Msps. At the
saturated rate the frame after F can start up to 13 cycles late.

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
their functional enables. With ``test_mode`` 1 and ``scan_en`` 0 the block
works as in func, with its resets straight from ``rst_n``. The 12 chains are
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
