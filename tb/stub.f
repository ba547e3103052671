tb/stub_top.v
