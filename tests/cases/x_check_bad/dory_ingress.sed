# the reset of req_ready's register taken out, so that it powers up unknown and stays so through the reset
/^ *req_ready <= 1'b0;$/d
