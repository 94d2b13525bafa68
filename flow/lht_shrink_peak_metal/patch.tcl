# Unmapped-offset check on spare cells

# A transfer whose address has a bit of 11:5 set, or 4:2 all set, lies past
# offset 0x018. Its size bit 1 is cleared before the size decode, so that the
# decode's error term, which already sets HRESP and keeps the bridge idle,
# takes it. Each gate is a spare cell of one group: a name, the spare kind,
# and its inputs, which are patch gates, signals of the design or the group's
# tie. The spare inverter "one" on the tie gives the high level that turns
# the OAI cells into NOR gates.
set patch_gates {
  one   inv   {A tie}
  n1    nor2  {A addr11 B addr10}
  n2    nor2  {A addr9 B addr8}
  n3    oai21 {A1 addr7 A2 addr6 B one}
  z     nand2 {A addr3 B addr2}
  zi    inv   {A z}
  g     aoi21 {A1 addr4 A2 zi B addr5}
  p     nand2 {A n1 B n2}
  q     aoi22 {A1 n3 A2 g B1 tie B2 tie}
  ok    oai22 {A1 p A2 q B1 one B2 tie}
  size  ao22  {A1 size1 A2 ok B1 tie B2 tie}
}

# The loads of a design signal that move to a patch gate's output
set patch_joins {
  size1 size
}

# Design signals: the net that the last buffer on each port drives, after
# the input buffer and any hold delay cells
set patch_signals {
  addr2  ahb_haddr[2]
  addr3  ahb_haddr[3]
  addr4  ahb_haddr[4]
  addr5  ahb_haddr[5]
  addr6  ahb_haddr[6]
  addr7  ahb_haddr[7]
  addr8  ahb_haddr[8]
  addr9  ahb_haddr[9]
  addr10 ahb_haddr[10]
  addr11 ahb_haddr[11]
  size1  ahb_hsize[1]
}

# Layers of the changed nets. The masks of V4 and every layer above it stay
# as they are, so a group whose tie is wired above M4 cannot be used, since
# the tie is routed again.
set patch_layers M2-M4
