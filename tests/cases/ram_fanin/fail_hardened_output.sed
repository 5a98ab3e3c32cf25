# Hardened instance output into a pin
s/\.B(clear)/.B(other_q)/
/^  sg13g2_and2_1 gate (/i\
  vrx_tile tile (\
    .core_clk(clk),\
    .smp_out_valid(other_q)\
  );
