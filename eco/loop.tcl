# LOOP
# B0 keeps 30 ps of loop slack, so the ECO's setup repair holds the loop to
# that margin. The constraint lives in this session only: the ECO writes no
# constraints, and sign-off reads the plain ones.
set ::env(LOOP_MARGIN_PS) 30
source flow/loop_margin.tcl
loop_margin_set
