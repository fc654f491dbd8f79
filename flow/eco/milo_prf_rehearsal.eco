# milo_prf rehearsal change

# Gates beside spare group 02, each onto the group's spare of its function
move _21421_ spare_g02_nand2
move _21429_ spare_g02_nor2
move _20677_ spare_g02_aoi22
move _33851_ spare_g02_inv0

# Register, onto the spare flop of group 02 on its own clock leaf
move u_rename.u_ckpt_ctrl.ckpt_tail\[3\]$_SDFF_PP0_ spare_g02_ff1
