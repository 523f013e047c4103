Korimako-BBF pin order
======================

The die of ``bbf`` is 3362.60 by 2110.72 um. Its 223 signal pins lie on the west, east and
south edges, and its supply pins on met5 at the west and east edges. Each signal pin is listed
below by edge, in order of its position, which is the distance of its centre along the edge
from the lower-left corner of the die. The clock is the one that the port's delay refers to in
the functional SDC, or in the scan SDC for the scan ports.

The table is written by ``scripts/pin_order.tcl`` (``make pin-order``) from the final database
and the SDC views of run k16, so it is regenerated rather than edited.

==============  =========  ============================  =====  =====  =============
Pin             Direction  Clock                         Side   Layer  Position (um)
==============  =========  ============================  =====  =====  =============
dec_clk         input      dec_clk (source)              west   met3   848.980
dec_rst_n       input      asynchronous                  west   met3   853.060
ing_beam[0]     input      dec_clk                       west   met3   856.460
ing_beam[1]     input      dec_clk                       west   met3   860.540
ing_beam[2]     input      dec_clk                       west   met3   864.620
ing_beam[3]     input      dec_clk                       west   met3   868.020
ing_beam[4]     input      dec_clk                       west   met3   872.100
ing_class       input      dec_clk                       west   met3   876.180
ing_data[0]     input      dec_clk                       west   met3   879.580
ing_data[1]     input      dec_clk                       west   met3   883.660
ing_data[2]     input      dec_clk                       west   met3   887.740
ing_data[3]     input      dec_clk                       west   met3   891.140
ing_data[4]     input      dec_clk                       west   met3   895.220
ing_data[5]     input      dec_clk                       west   met3   899.300
ing_data[6]     input      dec_clk                       west   met3   902.700
ing_data[7]     input      dec_clk                       west   met3   906.780
ing_data[8]     input      dec_clk                       west   met3   910.860
ing_data[9]     input      dec_clk                       west   met3   914.260
ing_data[10]    input      dec_clk                       west   met3   918.340
ing_data[11]    input      dec_clk                       west   met3   921.740
ing_data[12]    input      dec_clk                       west   met3   925.820
ing_data[13]    input      dec_clk                       west   met3   929.900
ing_data[14]    input      dec_clk                       west   met3   933.300
ing_data[15]    input      dec_clk                       west   met3   937.380
ing_data[16]    input      dec_clk                       west   met3   941.460
ing_data[17]    input      dec_clk                       west   met3   944.860
ing_data[18]    input      dec_clk                       west   met3   948.940
ing_data[19]    input      dec_clk                       west   met3   953.020
ing_data[20]    input      dec_clk                       west   met3   956.420
ing_data[21]    input      dec_clk                       west   met3   960.500
ing_data[22]    input      dec_clk                       west   met3   964.580
ing_data[23]    input      dec_clk                       west   met3   967.980
ing_data[24]    input      dec_clk                       west   met3   972.060
ing_data[25]    input      dec_clk                       west   met3   976.140
ing_data[26]    input      dec_clk                       west   met3   979.540
ing_data[27]    input      dec_clk                       west   met3   983.620
ing_data[28]    input      dec_clk                       west   met3   987.700
ing_data[29]    input      dec_clk                       west   met3   991.100
ing_data[30]    input      dec_clk                       west   met3   995.180
ing_data[31]    input      dec_clk                       west   met3   999.260
ing_empty[0]    input      dec_clk                       west   met3   1002.660
ing_empty[1]    input      dec_clk                       west   met3   1006.740
ing_eop         input      dec_clk                       west   met3   1010.820
ing_length[0]   input      dec_clk                       west   met3   1014.220
ing_length[1]   input      dec_clk                       west   met3   1018.300
ing_length[2]   input      dec_clk                       west   met3   1022.380
ing_length[3]   input      dec_clk                       west   met3   1025.780
ing_length[4]   input      dec_clk                       west   met3   1029.860
ing_length[5]   input      dec_clk                       west   met3   1033.940
ing_length[6]   input      dec_clk                       west   met3   1037.340
ing_length[7]   input      dec_clk                       west   met3   1041.420
ing_length[8]   input      dec_clk                       west   met3   1044.820
ing_length[9]   input      dec_clk                       west   met3   1048.900
ing_length[10]  input      dec_clk                       west   met3   1052.980
ing_length[11]  input      dec_clk                       west   met3   1056.380
ing_length[12]  input      dec_clk                       west   met3   1060.460
ing_length[13]  input      dec_clk                       west   met3   1064.540
ing_length[14]  input      dec_clk                       west   met3   1067.940
ing_length[15]  input      dec_clk                       west   met3   1072.020
ing_ptype[0]    input      dec_clk                       west   met3   1076.100
ing_ptype[1]    input      dec_clk                       west   met3   1079.500
ing_ptype[2]    input      dec_clk                       west   met3   1083.580
ing_ptype[3]    input      dec_clk                       west   met3   1087.660
ing_ptype[4]    input      dec_clk                       west   met3   1091.060
ing_ptype[5]    input      dec_clk                       west   met3   1095.140
ing_ptype[6]    input      dec_clk                       west   met3   1099.220
ing_ptype[7]    input      dec_clk                       west   met3   1102.620
ing_ptype[8]    input      dec_clk                       west   met3   1106.700
ing_ptype[9]    input      dec_clk                       west   met3   1110.780
ing_ptype[10]   input      dec_clk                       west   met3   1114.180
ing_ptype[11]   input      dec_clk                       west   met3   1118.260
ing_ptype[12]   input      dec_clk                       west   met3   1122.340
ing_ptype[13]   input      dec_clk                       west   met3   1125.740
ing_ptype[14]   input      dec_clk                       west   met3   1129.820
ing_ptype[15]   input      dec_clk                       west   met3   1133.900
ing_ready       output     dec_clk                       west   met3   1137.300
ing_sop         input      dec_clk                       west   met3   1141.380
ing_valid       input      dec_clk                       west   met3   1145.460
carb_beam[0]    output     modb_clk                      east   met3   401.540
carb_beam[1]    output     modb_clk                      east   met3   411.060
carb_beam[2]    output     modb_clk                      east   met3   419.900
carb_beam[3]    output     modb_clk                      east   met3   429.420
carb_beam[4]    output     modb_clk                      east   met3   438.940
carb_data[0]    output     modb_clk                      east   met3   447.780
carb_data[1]    output     modb_clk                      east   met3   457.300
carb_data[2]    output     modb_clk                      east   met3   466.820
carb_data[3]    output     modb_clk                      east   met3   475.660
carb_data[4]    output     modb_clk                      east   met3   485.180
carb_data[5]    output     modb_clk                      east   met3   494.020
carb_data[6]    output     modb_clk                      east   met3   503.540
carb_data[7]    output     modb_clk                      east   met3   513.060
carb_data[8]    output     modb_clk                      east   met3   521.900
carb_data[9]    output     modb_clk                      east   met3   531.420
carb_data[10]   output     modb_clk                      east   met3   540.260
carb_data[11]   output     modb_clk                      east   met3   549.780
carb_data[12]   output     modb_clk                      east   met3   559.300
carb_data[13]   output     modb_clk                      east   met3   568.140
carb_data[14]   output     modb_clk                      east   met3   577.660
carb_data[15]   output     modb_clk                      east   met3   587.180
carb_empty      output     modb_clk                      east   met3   596.020
carb_eop        output     modb_clk                      east   met3   605.540
carb_error      output     modb_clk                      east   met3   614.380
carb_modcod[0]  output     modb_clk                      east   met3   623.900
carb_modcod[1]  output     modb_clk                      east   met3   633.420
carb_modcod[2]  output     modb_clk                      east   met3   642.260
carb_modcod[3]  output     modb_clk                      east   met3   651.780
carb_modcod[4]  output     modb_clk                      east   met3   660.620
carb_req        input      modb_clk                      east   met3   670.140
carb_req_ready  output     modb_clk                      east   met3   679.660
carb_seq[0]     output     modb_clk                      east   met3   688.500
carb_seq[1]     output     modb_clk                      east   met3   698.020
carb_seq[2]     output     modb_clk                      east   met3   707.540
carb_seq[3]     output     modb_clk                      east   met3   716.380
carb_seq[4]     output     modb_clk                      east   met3   725.900
carb_seq[5]     output     modb_clk                      east   met3   734.740
carb_seq[6]     output     modb_clk                      east   met3   744.260
carb_seq[7]     output     modb_clk                      east   met3   753.780
carb_seq[8]     output     modb_clk                      east   met3   762.620
carb_seq[9]     output     modb_clk                      east   met3   772.140
carb_seq[10]    output     modb_clk                      east   met3   781.660
carb_seq[11]    output     modb_clk                      east   met3   790.500
carb_seq[12]    output     modb_clk                      east   met3   800.020
carb_seq[13]    output     modb_clk                      east   met3   808.860
carb_seq[14]    output     modb_clk                      east   met3   818.380
carb_seq[15]    output     modb_clk                      east   met3   827.900
carb_short      output     modb_clk                      east   met3   836.740
carb_sop        output     modb_clk                      east   met3   846.260
carb_stop_ack   output     modb_clk                      east   met3   855.100
carb_stop_req   input      modb_clk                      east   met3   864.620
carb_valid      output     modb_clk                      east   met3   874.140
modb_clk        input      modb_clk (source)             east   met3   882.980
modb_rst_n      input      asynchronous                  east   met3   892.500
cara_beam[0]    output     moda_clk                      east   met3   1101.940
cara_beam[1]    output     moda_clk                      east   met3   1110.780
cara_beam[2]    output     moda_clk                      east   met3   1120.300
cara_beam[3]    output     moda_clk                      east   met3   1129.140
cara_beam[4]    output     moda_clk                      east   met3   1138.660
cara_data[0]    output     moda_clk                      east   met3   1148.180
cara_data[1]    output     moda_clk                      east   met3   1157.020
cara_data[2]    output     moda_clk                      east   met3   1166.540
cara_data[3]    output     moda_clk                      east   met3   1176.060
cara_data[4]    output     moda_clk                      east   met3   1184.900
cara_data[5]    output     moda_clk                      east   met3   1194.420
cara_data[6]    output     moda_clk                      east   met3   1203.260
cara_data[7]    output     moda_clk                      east   met3   1212.780
cara_data[8]    output     moda_clk                      east   met3   1222.300
cara_data[9]    output     moda_clk                      east   met3   1231.140
cara_data[10]   output     moda_clk                      east   met3   1240.660
cara_data[11]   output     moda_clk                      east   met3   1250.180
cara_data[12]   output     moda_clk                      east   met3   1259.020
cara_data[13]   output     moda_clk                      east   met3   1268.540
cara_data[14]   output     moda_clk                      east   met3   1277.380
cara_data[15]   output     moda_clk                      east   met3   1286.900
cara_empty      output     moda_clk                      east   met3   1296.420
cara_eop        output     moda_clk                      east   met3   1305.260
cara_error      output     moda_clk                      east   met3   1314.780
cara_modcod[0]  output     moda_clk                      east   met3   1323.620
cara_modcod[1]  output     moda_clk                      east   met3   1333.140
cara_modcod[2]  output     moda_clk                      east   met3   1342.660
cara_modcod[3]  output     moda_clk                      east   met3   1351.500
cara_modcod[4]  output     moda_clk                      east   met3   1361.020
cara_req        input      moda_clk                      east   met3   1370.540
cara_req_ready  output     moda_clk                      east   met3   1379.380
cara_seq[0]     output     moda_clk                      east   met3   1388.900
cara_seq[1]     output     moda_clk                      east   met3   1397.740
cara_seq[2]     output     moda_clk                      east   met3   1407.260
cara_seq[3]     output     moda_clk                      east   met3   1416.780
cara_seq[4]     output     moda_clk                      east   met3   1425.620
cara_seq[5]     output     moda_clk                      east   met3   1435.140
cara_seq[6]     output     moda_clk                      east   met3   1443.980
cara_seq[7]     output     moda_clk                      east   met3   1453.500
cara_seq[8]     output     moda_clk                      east   met3   1463.020
cara_seq[9]     output     moda_clk                      east   met3   1471.860
cara_seq[10]    output     moda_clk                      east   met3   1481.380
cara_seq[11]    output     moda_clk                      east   met3   1490.900
cara_seq[12]    output     moda_clk                      east   met3   1499.740
cara_seq[13]    output     moda_clk                      east   met3   1509.260
cara_seq[14]    output     moda_clk                      east   met3   1518.100
cara_seq[15]    output     moda_clk                      east   met3   1527.620
cara_short      output     moda_clk                      east   met3   1537.140
cara_sop        output     moda_clk                      east   met3   1545.980
cara_stop_ack   output     moda_clk                      east   met3   1555.500
cara_stop_req   input      moda_clk                      east   met3   1564.340
cara_valid      output     moda_clk                      east   met3   1573.860
moda_clk        input      moda_clk (source)             east   met3   1583.380
moda_rst_n      input      asynchronous                  east   met3   1592.220
core_rst_n      input      asynchronous                  south  met2   162.610
scan_mode       input      static                        south  met2   267.490
scan_en         input      static                        south  met2   372.370
scan_in[0]      input      scan_clk, scan mode           south  met2   477.250
scan_out[0]     output     scan_clk, scan mode           south  met2   582.130
scan_in[1]      input      scan_clk, scan mode           south  met2   687.010
scan_out[1]     output     scan_clk, scan mode           south  met2   791.890
scan_in[2]      input      scan_clk, scan mode           south  met2   896.770
scan_out[2]     output     scan_clk, scan mode           south  met2   1001.650
scan_in[3]      input      scan_clk, scan mode           south  met2   1106.530
scan_out[3]     output     scan_clk, scan mode           south  met2   1210.950
scan_in[4]      input      scan_clk, scan mode           south  met2   1315.830
scan_out[4]     output     scan_clk, scan mode           south  met2   1420.710
scan_in[5]      input      scan_clk, scan mode           south  met2   1525.590
scan_out[5]     output     scan_clk, scan mode           south  met2   1630.470
scan_in[6]      input      scan_clk, scan mode           south  met2   1735.350
scan_out[6]     output     scan_clk, scan mode           south  met2   1840.230
scan_in[7]      input      scan_clk, scan mode           south  met2   1945.110
scan_out[7]     output     scan_clk, scan mode           south  met2   2049.990
core_clk        input      core_clk (source)             south  met2   2197.650
scan_clk        input      scan_clk (source), scan mode  south  met2   2207.310
scan_in[8]      input      scan_clk, scan mode           south  met2   2331.970
scan_out[8]     output     scan_clk, scan mode           south  met2   2391.770
scan_in[9]      input      scan_clk, scan mode           south  met2   2451.110
scan_out[9]     output     scan_clk, scan mode           south  met2   2510.450
scan_in[10]     input      scan_clk, scan mode           south  met2   2569.790
scan_out[10]    output     scan_clk, scan mode           south  met2   2629.130
scan_in[11]     input      scan_clk, scan mode           south  met2   2688.470
scan_out[11]    output     scan_clk, scan mode           south  met2   2747.810
scan_in[12]     input      scan_clk, scan mode           south  met2   2807.150
scan_out[12]    output     scan_clk, scan mode           south  met2   2866.490
scan_in[13]     input      scan_clk, scan mode           south  met2   2925.830
scan_out[13]    output     scan_clk, scan mode           south  met2   2985.170
scan_in[14]     input      scan_clk, scan mode           south  met2   3044.510
scan_out[14]    output     scan_clk, scan mode           south  met2   3103.850
scan_in[15]     input      scan_clk, scan mode           south  met2   3163.650
scan_out[15]    output     scan_clk, scan mode           south  met2   3222.990
==============  =========  ============================  =====  =====  =============
