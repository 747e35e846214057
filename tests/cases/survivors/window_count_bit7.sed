s/window_count <= window_count + 15'd1;/window_count <= (window_count + 15'd1) | 15'h0080;/
