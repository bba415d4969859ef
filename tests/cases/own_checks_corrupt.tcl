read_db $::env(CORRUPT_FROM)
set block [ord::get_db_block]
set db [ord::get_db]

switch $::env(CORRUPT_KIND) {
  vt {
    # every cell that has an SLVT twin swapped to it
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
          incr swapped
        }
      }
    }
    puts "corrupted: $swapped cells swapped to SLVT"
  }
  outline {
    # die made square around the same core
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [$die yMax]]
    puts "corrupted: die [$die dy] by [$die dy] database units"
  }
  skew {
    # one core register's clock pin taken off its leaf and put on the root net
    set root [[$block findBTerm clk] getNet]
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]] && [string match u_ldpc_decoder.* [$inst getName]]} {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $root
        puts "corrupted: [$inst getName] clocked from the clk port"
        break
      }
    }
  }
  area {
    # a NAND2 under a hold buffer's name
    set inst [odb::dbInst_create $block [$db findMaster NAND2x1_ASAP7_75t_R] hold999999]
    puts "corrupted: [$inst getName] is a [[$inst getMaster] getName]"
  }
  default {
    error "unknown corruption $::env(CORRUPT_KIND)"
  }
}

write_db $::env(CORRUPT_TO)
