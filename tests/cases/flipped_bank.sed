# Bank 1 of the retransmit buffer turned, so that its pins face away from its channel.
/u_bank1[.]u_macro fakeram7_256x256 /s/ FS ;$/ S ;/
