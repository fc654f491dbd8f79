# prf_part release 1.3 change

# Route the read data net of bank u_ram_w3_r1 again. The router's M5 patch
# below its via at x = 67.212 um, y = 37.116 um ran its line end 1 nm past
# that of _01504_ on the next track, which gave the two M5.S.5 markers at
# x = 67.224 um and x = 67.248 um, y = 37.042 to 37.043 um.
reroute _03156_
