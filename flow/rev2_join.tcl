# revision 2's join pass: the changed nets that revision 1 wired above M4 are routed alone, each keeping its
# old wire, before the other changed nets (flow/rev2_route.tcl)
set pass joined
source flow/rev2_route.tcl
