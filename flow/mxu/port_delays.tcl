# Delay cells as the buffers of the data inputs

# With a minimum input delay of 0 at the mean clock arrival, a register
# behind an input port needs some 25 to 40 ps of data delay at the fast
# corner (flow/mxu/clock_regions.tcl), less what its earlier tap gives it.
# The hold repair put a delay cell behind each of the 512 ld_data inputs'
# port buffers, and often two. Where an input's buffer drives only port
# input registers, it takes the smallest of the kit's delay cells that
# brings their hold slack to the hold margin at the fast corner instead, so
# that the port's own buffer gives the delay, and the hold repair that
# follows adds cells only where that does not reach. An input whose
# registers already meet the margin keeps its buffer. A buffer so changed is
# kept from the repairs that follow, which would size it down again for
# area; the global route step may change it once more.
if {[info procs port_registers] eq ""} {
    source $::env(MXU_FLOW)/clock_regions.tcl
}
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set margin $::env(HOLD_SLACK_MARGIN)
set registers [port_registers INPUT]

proc worst_hold {pins} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set changed 0
set short 0
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$port getNet] getITerms] {
        set buffer [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]] || ![$iterm isInputSignal]} {
            continue
        }
        set output [[$buffer findITerm Y] getNet]
        set pins {}
        set only_registers 1
        foreach load [$output getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[dict exists $registers [$inst getName]] && [[$load getMTerm] getName] eq "D"} {
                lappend pins [get_pins "[$inst getName]/D"]
            } else {
                set only_registers 0
            }
        }
        if {!$only_registers || [llength $pins] == 0 || [worst_hold $pins] >= $margin} {
            continue
        }
        unset_dont_touch [$buffer getName]
        foreach cell $delay_cells {
            replace_cell $buffer [get_lib_cells $cell]
            if {[worst_hold $pins] >= $margin} {
                break
            }
        }
        set_dont_touch [$buffer getName]
        incr changed
        if {[worst_hold $pins] < $margin} {
            incr short
        }
    }
}
puts "port delays: $changed input buffers made delay cells, $short of them still short of the hold margin"
