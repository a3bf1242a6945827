rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/models/fakeregfile_128x64.sv
rtl/models/fakeram7_64x256.sv
rtl/models/AO22x1_ASAP7_75t_R.sv
rtl/models/INVx1_ASAP7_75t_R.sv
