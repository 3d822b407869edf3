tb/macros/fakeram_256x128.v
tb/macros/fakeram_256x64.v
tb/macros/fakeregfile_128x64.v
tb/zaria_ult_tb.sv
