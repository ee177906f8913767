# revision 2 of the speed grade as a gate-level edit of its delivered netlist, in the spares' masters
#
# the same change as eco/rev2_netlist.txt (whose header gives the format) on the speed grade's own netlist,
# whose nets carry other numbers; the write access, the STATUS_CLEAR decode, the buffered apb_pwdata[3] and the
# data input of read_flop[1] run on M5 there, so the clear term is built from nets that stay below it, the data
# bit is taken through a spare buffer from the port's own net, which runs on M1 to M4, and ID[1] is set ahead of
# the last gate of read_flop[1]'s input
#
# nets of the register block in the synthesized netlist, none of them wired above M4
#   the data input of ready_flop, behind its hold buffer: access
#   _023626_  not pwrite            _022789_, _038402_  the two halves of the STATUS_CLEAR decode
#   _053083_  read access           _038410_  address is not STATUS
#   _038391_  address is ID         _038392_  address is not ID
#   _038376_  register block in reset
#   _111235_  pslverr, an error completing out of reset

# access_error, from its inverted output
access_error    dff    D=%access_next
access_next     ao21   A1=%access_hold A2=%out_of_reset B=@_111235_/Y
out_of_reset    inv    A=_038376_
access_hold     nor2   A=%access_clear B=%access_error
access_clear    nor2   A=%clear_select_n B=%clear_data_n
clear_select_n  nand2  A=%clear_write B=@u_regs.ready_flop$_SDFF_PP0_/D
clear_write     nor2   A=_023626_ B=%clear_address_n
clear_address_n nand2  A=_022789_ B=_038402_
clear_data      buf    A=apb_pwdata[3]
clear_data_n    inv    A=%clear_data

# STATUS[3]
status_select   nor2   A=_038410_ B=%access_error
status_bit3     ao21   A1=%status_select A2=_053083_ B=@u_regs.read_flop[3]$_SDFF_PP0_/D >u_regs.read_flop[3]$_SDFF_PP0_/D

# ID[1:0] from 1 to 2
id_bit1         oa21   A1=_038392_ A2=_038392_ B=@_142379_/B >_142379_/B
id_bit0         oa21   A1=_038392_ A2=_038392_ B=@u_regs.read_flop[0]$_SDFF_PP0_/D >u_regs.read_flop[0]$_SDFF_PP0_/D
