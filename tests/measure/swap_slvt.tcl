# Swaps two logic cells in five to their SLVT twins.
read_db $::env(INPUT)
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_L [$master getName]]} continue
    if {[incr index] % 5 >= 2} continue
    set twin [$db findMaster [string range [$master getName] 0 end-1]SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "swapped $swapped of $index cells"
write_db $::env(OUTPUT)
