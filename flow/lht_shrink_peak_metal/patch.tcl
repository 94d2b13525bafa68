# Patches on spare cells

# Each patch takes the nearest spare group that holds its gates. A gate's
# inputs are other gates of its patch, signals or the group's tie. A signal
# is one of:
#   port P          the net that input port P drives through its buffers
#   output P        the net that the buffer of output port P reads
#   pin CELL/PIN    the net on one pin of the start layout
#   tree CELL/PIN parity
#                   of the nets that the pin's net reaches through buffers
#                   and an odd or even number of inverters, driven by a cell
#                   of strength 2 or more, the one whose arrival at the slow
#                   corner plus 3 ps for each um from the patch's pins is
#                   least
# A join moves pins to a gate's output, or to the group's tie:
#   loads S GATE    every pin that reads signal S
#   output P GATE   the input of the buffer of output port P
#   pin CELL/PIN G  one pin of the start layout
set patches [dict create]

# Unmapped-offset check. A transfer whose address has a bit of 11:5 set, or
# 4:2 all set, lies past offset 0x018. Its size bit 1 is cleared before the
# size decode, so that the decode's error term, which already sets HRESP and
# keeps the bridge idle, takes it. The spare inverter "one" on the tie gives
# the high level that turns the OAI cells into NOR gates.
dict set patches unmapped {
  gates {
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
  signals {
    addr2  {port ahb_haddr[2]}
    addr3  {port ahb_haddr[3]}
    addr4  {port ahb_haddr[4]}
    addr5  {port ahb_haddr[5]}
    addr6  {port ahb_haddr[6]}
    addr7  {port ahb_haddr[7]}
    addr8  {port ahb_haddr[8]}
    addr9  {port ahb_haddr[9]}
    addr10 {port ahb_haddr[10]}
    addr11 {port ahb_haddr[11]}
    size1  {port ahb_hsize[1]}
  }
  joins {
    loads size1 size
  }
}

# Readies gated by the core reset in front of each port's buffer, so that
# they fall with rst_n. _48704_ is the reset synchronizer's scan bypass,
# whose output is the core reset, active high, and drives its buffer tree.
# The tree's leaves near the ports arrive up to ten stages late, 300 ps past
# the north budget, and a long wire from the root slowed every reset path by
# 110 ps, so each gate reads an early net of the tree near it.
foreach {patch port} {
  ready_lk0 lk0_req_ready
  ready_lk1 lk1_req_ready
  ready_up0 up0_ready
  ready_up1 up1_ready
  ready_bu  bu_ready
} {
  dict set patches $patch [subst {
    gates {
      nand  nand2 {A ready B running}
      gated inv   {A nand}
    }
    signals {
      ready   {output $port}
      running {tree _48704_/Y odd}
    }
    joins {
      output $port gated
    }
  }]
}

# Held fields loaded on the request's rise alone. _53949_ gives the inverse
# of their load enable from the inverse of ahb_hresetn (A) and of the rise
# (B), so A is tied low.
dict set patches held {
  gates {}
  signals {}
  joins {
    pin _53949_/A tie
  }
}

# Spare groups that no patch may take. At the pins of spare_c03_r2 the
# router left M2-M4 for M5 to M7 on three nets of the lk0 patch, whose masks
# may not change, so the patch takes another group.
set excluded_groups {spare_c03_r2}

# Layers of the changed nets. The masks of V4 and every layer above it stay
# as they are, so a group whose tie is wired above M4 cannot be used, since
# the tie is routed again.
set patch_layers M2-M4
