rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/models/fakeregfile_128x64.sv
rtl/models/fakeram7_64x256.sv
