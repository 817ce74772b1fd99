# registers whose next state the RTL patch changes, as regular expressions
# over the synthesized instance names
u_apb_reset_in_core\.stage1\$_DFF_PN0_
