# -----------------------------------------------------------------------------
# pre_cts.tcl: top hook before the clock tree
# -----------------------------------------------------------------------------

# ---- repair settings ----
# Set again here, so that a run restarted at the tree has them too.
source $::env(LAYOUT_TOOL_SETTINGS)

# ---- clock wires ----
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M7, so the tree is planned with M5's values.
set_wire_rc -clock -layer M5

# ---- clock sources ----
# Polarity of a clock net as seen from a port, through buffers and
# inverters only: {port inversions}, or {} behind a gate or other logic.
proc ::clock_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB|CKBUF)} $master]} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return {}
        }
    }
    return {}
}

# ---- SRAM clock pins ----
# The tree builder would put the SRAMs on one tree with the partitions and
# clock them well before the registers that feed them, which costs hold
# buffers on every address and data pin. Their clock pins leave the clock
# net here, and post_cts.tcl hangs each on the nearest register leaf.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" || ![string match fakeram* [$master getName]]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "pre_cts: [$inst getName]/clk is on no net"
    }
    lassign [::clock_source $net] port inversions
    if {$port eq "" || $inversions % 2} {
        error "pre_cts: [$inst getName]/clk is not clocked straight from a port"
    }
    lappend ::sram_clock_pins [list [$inst getName] $port]
    $pin disconnect
}
if {![llength $::sram_clock_pins]} {
    error "pre_cts: no SRAM clock pin found"
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# ---- trunk ----
# The trunk's cells and nets are held, so the tree builder keeps them and
# builds below the leaf roots, gated branches included.
source $::env(FLOW_DIR)/tfo_top/clock_trunk.tcl
