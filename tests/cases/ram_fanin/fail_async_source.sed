# Asynchronous clear one gate before a pin
/sg13g2_dfrbpq_1 source (/,/);/s/\.RESET_B(hi)/.RESET_B(rst_n)/
