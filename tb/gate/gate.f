+incdir+.
fakeram_256x128.sv
fakeram7_2048x39.sv
