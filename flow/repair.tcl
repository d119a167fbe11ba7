# BUFFER CHAINS
# repair_timing strings dozens of buffers on some side paths and still misses them (60 in a row into a lane's
# fraction register in the repair after the tree). Each buffer that another such buffer drives is taken out
# again, and a second round without new buffers finishes the repair. The list is never empty when
# remove_buffers runs, since an empty list removes every buffer.
proc remove_buffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        lappend chained [$inst getName]
      }
    }
  }
  puts "Buffer chains: [llength $chained] chained buffers removed"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}
