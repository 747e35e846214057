s/assign target_wdata = {access_wdata\[31\], access_wdata\[16:0\]};/assign target_wdata = {access_wdata[30], access_wdata[16:0]};/
