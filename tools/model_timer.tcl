# the layout tool speeds up a gate's early edge where inputs carrying one
# signal switch together, a term that is not in the Liberty tables; the timing
# models and the sign-off time by the tables alone
set_joint_inputs 0
