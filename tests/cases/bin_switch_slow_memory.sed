s/localparam int LATENCY = 200;/localparam int LATENCY = 230;/
