# Bad input of the unit clock gate check: the memory unit's activity held at
# 1, as mutant 26 of the sign-off's draw does, which keeps every unit gate
# but the heat unit's and the register unit's open.
s/^  assign active = req_valid_q/  assign active = 1'b1 | req_valid_q/
