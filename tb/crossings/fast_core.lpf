FREQUENCY PORT "sensor_sclk" 120 MHz;
FREQUENCY PORT "mem_clk" 133.333 MHz;
FREQUENCY PORT "core_clk" 400 MHz;
