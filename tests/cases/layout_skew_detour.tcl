# Bad layout: one leaf buffer of the register tree moved to the far end of
# the core, so its registers are clocked late
# expect: core_clk skew, slow:
set db [odb::dbDatabase_create]
odb::read_db $db $::env(GOOD_ODB)
set block [[$db getChip] getBlock]
set core [$block getCoreArea]

# the first buffer that drives eight or more clock pins of eigen engine
# registers
set leaf ""
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set sinks 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set master [[$load getInst] getMaster]
            if {[[$load getMTerm] getSigType] eq "CLOCK" && [string match SDF* [$master getName]]
                && [string match u_eig.* [[$load getInst] getName]]} {
                incr sinks
            }
        }
    }
    if {$sinks >= 8} {
        set leaf $inst
        break
    }
}
if {$leaf eq ""} { error "no leaf clock buffer" }

set box [$leaf getBBox]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set x [expr {[$box xMin] < $middle ? [$core xMax] - 2000 - [$box getDX] : [$core xMin] + 2000}]
$leaf setLocation $x [$box yMin]
puts "moved [$leaf getName] to x $x"
odb::write_db $db $::env(BAD_ODB)
