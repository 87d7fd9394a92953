# NET NAMES
# A net that shares its name with an instance stops Verilog readers and leaves the
# net out of the SPEF. Such nets get a suffix; wires and connections stay as they are.
read_db $::env(ECO_IN)

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set new_name "${name}_net"
    if {[$block findNet $new_name] ne "NULL"} {
        error "eco: cannot rename $name, $new_name exists"
    }
    $net rename $new_name
    incr renamed
}
puts "eco: $renamed nets renamed"

write_db $::env(ECO_OUT)
