# prf_part rehearsal change

# Gates beside spare group 25, each onto the group's spare of its function
move _15223_ spare_g25_nand2
move _13940_ spare_g25_nor2
move _15519_ spare_g25_aoi22
move _12741_ spare_g25_inv0

# Register, onto the spare flop of group 25 on its own clock leaf
move u_wb_a.lvt\[37\]\[1\]$_DFFE_PP_ spare_g25_ff0
