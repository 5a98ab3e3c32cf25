# RAM enable driven by a port
s/\.A_MEN(pin_q)/.A_MEN(d)/
