# SRAM clock pins one tree level up
# The tree builder gives an SRAM clock pin a leaf buffer of its own to balance it with the flops,
# 0.2 ns at the slow corner. The sample buffer's read data leaves the SRAM 5.6 ns after that edge,
# and its capture flops, clocked through a bank gate, saw their edge up to 0.08 ns before the
# SRAM's. Each SRAM clock pin that is the only load of a non-inverting leaf buffer moves to the
# buffer's input net, and the buffer goes, so the SRAMs take their edge ahead of their flops.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set advanced 0
foreach inst $macros {
  foreach pin { A_CLK B_CLK } {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set loads 0
    set driver NULL
    foreach other [$net getITerms] {
      if { [$other isInputSignal] } {
        incr loads
      } elseif { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $loads != 1 || $driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      continue
    }
    set upstream NULL
    foreach other [$driver getITerms] {
      if { [$other isInputSignal] } {
        set upstream [$other getNet]
      }
    }
    if { $upstream eq "NULL" } {
      continue
    }
    $iterm disconnect
    $iterm connect $upstream
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr advanced
  }
}
utl::info FLW 131 "$advanced SRAM clock pins one tree level up"

source [file join $::env(CAYENNE_FLOW) v2_cts.tcl]
