# Registers of release 3.1 whose names move in revision D only because their
# vector grew, each paired with its revision D name. The golden copy of the
# proof takes the revision D names.

# Loader s5_word: each base's field grows from 17 to 18 bits, with the parity
# bit of slot 0 as read (bit 18j + 16) inserted below the used flag of slot 1
rename u_loader/s5_word[16] u_loader/s5_word[17]
rename u_loader/s5_word[32:17] u_loader/s5_word[33:18]
rename u_loader/s5_word[33] u_loader/s5_word[35]
rename u_loader/s5_word[49:34] u_loader/s5_word[51:36]
rename u_loader/s5_word[50] u_loader/s5_word[53]
rename u_loader/s5_word[66:51] u_loader/s5_word[69:54]
rename u_loader/s5_word[67] u_loader/s5_word[71]

# Loader idx_wdata: each index word grows from 32 to 34 bits, the two parity
# bits on top, so base j's bits 32j + 31 to 32j move to 34j + 31 to 34j
rename u_loader/idx_wdata[63:32] u_loader/idx_wdata[65:34]
rename u_loader/idx_wdata[95:64] u_loader/idx_wdata[99:68]
rename u_loader/idx_wdata[127:96] u_loader/idx_wdata[133:102]
