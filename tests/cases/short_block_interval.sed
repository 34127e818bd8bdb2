s/localparam int BLOCK_INTERVAL = 45;/localparam int BLOCK_INTERVAL = 44;/
