# Bad input of the unit clock gate check: the heat unit's gate enable held
# at 1, as mutant 10 of the sign-off's draw does.
s/^    enable_q <= unit_busy;/    enable_q <= 1'b1;/
