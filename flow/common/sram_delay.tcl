# ---------------------------------------------------------------------
# sram_delay.tcl
# One delay cell on every used SRAM input
# ---------------------------------------------------------------------

# The SRAM inputs need about 0.85 ns (address) to 1.03 ns (data) of hold
# at the slow corner, more than a scan flop's clock-to-output. Every input
# driven by logic gets one delay cell next to its pin, kept from later
# repairs. Tied inputs and the clock are left alone.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set inserted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue

    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [string match sg13g2_tie* [[$driver getMaster] getName]]} continue

    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set cell [insert_buffer -buffer_cell $sram_delay_cell -load_pins [sta::find_pin [$iterm getName]] \
      -location [list $x $y] -buffer_name sram_delay -net_name sram_delay]
    set_dont_touch $cell
    incr inserted
  }
}
puts "sram_delay: $inserted delay cells on SRAM inputs"
