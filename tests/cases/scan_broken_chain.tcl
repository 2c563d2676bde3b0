# A stitched slice with one broken chain: the tenth flop of chain 5 shifts
# from the tenth flop of chain 2

# The scan flop whose SI a net reaches, through buffers
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set flop [next_flop [[$inst findITerm Y] getNet]]
      if {$flop ne ""} {
        return $flop
      }
    }
  }
  return ""
}

proc chain_flop {chain position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set count 0} {$count < $position} {incr count} {
    set flop [next_flop $net]
    if {$flop eq ""} {
      error "chain $chain ends after $count flops"
    }
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

set source [chain_flop 2 10]
set target [chain_flop 5 10]
[$target findITerm SI] disconnect
[$target findITerm SI] connect [[$source findITerm QN] getNet]
puts "Broken chain: SI of [$target getName] (chain 5) now from QN of [$source getName] (chain 2)"
