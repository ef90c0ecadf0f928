* ------------------------------------------------------------------
* beat_converter.cdl          Converter pins, from make_converter_views.py
* ------------------------------------------------------------------

.SUBCKT beat_converter
+ clk sample_data[0] sample_data[1] sample_data[2] sample_data[3] sample_data[4]
+ sample_data[5] sample_data[6] sample_data[7] sample_data[8] sample_data[9] sample_data[10]
+ sample_data[11] sample_data[12] sample_data[13] sample_data[14] sample_data[15] sample_data[16]
+ sample_data[17] sample_data[18] sample_data[19] sample_data[20] sample_data[21] sample_data[22]
+ sample_data[23] sample_data[24] sample_data[25] sample_data[26] sample_data[27] sample_data[28]
+ sample_data[29] sample_data[30] sample_data[31] sample_data[32] sample_data[33] sample_data[34]
+ sample_data[35] sample_data[36] sample_data[37] sample_data[38] sample_data[39] sample_data[40]
+ sample_data[41] sample_data[42] sample_data[43] sample_data[44] sample_data[45] sample_data[46]
+ sample_data[47] sample_data[48] sample_data[49] sample_data[50] sample_data[51] sample_data[52]
+ sample_data[53] sample_data[54] sample_data[55] sample_data[56] sample_data[57] sample_data[58]
+ sample_data[59] beat_p[0] beat_p[1] beat_p[2] beat_p[3] beat_p[4]
+ beat_n[0] beat_n[1] beat_n[2] beat_n[3] beat_n[4] VDDA
+ VSS
.ENDS beat_converter
