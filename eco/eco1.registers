# Registers whose next state the patch changes: the sweep skip flags of every bank
g_bank[*].u_bank.s2_skip[*]*
