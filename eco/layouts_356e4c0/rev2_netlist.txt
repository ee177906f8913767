# revision 2 as a gate-level edit of revision 1's delivered netlist, in the spares' masters
#
# one line a spare: its name in the patch, the spare kind, then its input pins
# a net is named as in the netlist, as @INSTANCE/PIN for the net on that pin before the edit, as
# %NAME for the output of another spare of the patch (QN for the flop), or as port:NAME for the net
# behind the input buffer of that port; >INSTANCE/PIN moves that pin onto the spare's output
#
# nets of the register block in the synthesized netlist, none of them wired above M4 in either grade
#   _055605_  write access          _055363_  address is STATUS_CLEAR
#   _055625_  read access           _055328_  address is not STATUS
#   _039082_  address is not ID     _018390_  register block in reset
#   _065770_  the inverse of the first term of read data bit 1
#   _109184_  pslverr, an error completing out of reset

# access_error, from its inverted output
access_error    dff    D=%access_next
access_next     ao21   A1=%access_hold A2=%out_of_reset B=@_109184_/Y
out_of_reset    inv    A=_018390_
access_hold     nor2   A=%access_clear B=%access_error
access_clear    nor2   A=%clear_select_n B=%clear_data_n
clear_select_n  nand2  A=_055605_ B=_055363_
clear_data_n    inv    A=port:apb_pwdata[3]

# STATUS[3]
status_select   nor2   A=_055328_ B=%access_error
status_bit3     ao21   A1=%status_select A2=_055625_ B=@u_regs.read_flop[3]$_SDFF_PP0_/D >u_regs.read_flop[3]$_SDFF_PP0_/D

# ID[1:0] from 1 to 2
# read_flop[1] takes (_065771_ | x) & read access from _148937_, and its data input runs on M5, so ID[1] enters
# as x one gate ahead: _065771_ is the inverse of _065770_, and the NAND gives _065771_ | address is ID
id_bit1         nand2  A=_065770_ B=_039082_ >_148937_/A1
id_bit0         oa21   A1=_039082_ A2=_039082_ B=@u_regs.read_flop[0]$_SDFF_PP0_/D >u_regs.read_flop[0]$_SDFF_PP0_/D
