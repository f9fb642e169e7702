# Takes one scan flop off the tree and hangs its clock pin on the clk port's own net.
read_db $::env(INPUT)
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} continue
    set pin [$inst findITerm CLK]
    if {[$pin getNet] eq $root} continue
    $pin disconnect
    $pin connect $root
    puts "moved [$inst getName]/CLK to [$root getName]"
    break
}
write_db $::env(OUTPUT)
