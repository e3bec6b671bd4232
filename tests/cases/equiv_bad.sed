# Data and scan inputs of one read data register swapped
/\\u_regs\.s_axi_rdata\[3\]\$_DFFE_PP_ /,/;/ {
  s/\.D(/.SWAP(/
  s/\.SI(/.D(/
  s/\.SWAP(/.SI(/
}
