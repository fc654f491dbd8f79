# milo_prf rehearsal change

# Gates beside spare group 12, each onto the group's spare of its function
move _36674_ spare_g12_nand2
move _36673_ spare_g12_nor2
move _36442_ spare_g12_aoi22
move _22652_ spare_g12_inv0

# Register, onto the spare flop of group 12 on its own clock leaf
move u_rename.u_free_list.count_q\[1\]$_SDFF_PP0_ spare_g12_ff1
