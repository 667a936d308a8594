# the first register of chain 0 is clocked from the output of the next one, which traces back to no clock port
set first ""
foreach iterm [[[$block findBTerm "scan_in\[0\]"] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set first [$iterm getInst] }
}
set second ""
foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set second [$iterm getInst] }
}
[$first findITerm CLK] disconnect
[$first findITerm CLK] connect [[$second findITerm Q] getNet]
