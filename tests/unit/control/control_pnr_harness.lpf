FREQUENCY PORT "bus_clk" 33.0 MHz;
FREQUENCY PORT "clk_core" 120.0 MHz;
