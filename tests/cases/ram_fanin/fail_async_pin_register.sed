# Pin register with an asynchronous clear
/sg13g2_dfrbpq_1 pin (/,/);/s/\.RESET_B(hi)/.RESET_B(rst_n)/
