_63722_
u_segmenter.size_ip_len\[4\]
net23208
_63723_
_57259_
u_qp_tables.u_key_hi_sram.macro_rdata\[38\]
net23416
_57271_
_14247_
_15867_
net23208
_14227_
