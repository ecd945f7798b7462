foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_lef $::env(VIEW_LEF)

set master [[ord::get_db] findMaster $::env(TOP)]
if {$master eq "NULL"} {
    error "$::env(VIEW_LEF) holds no macro $::env(TOP)"
}
puts "macro [$master getName] size [$master getWidth] [$master getHeight] pins [llength [$master getMTerms]]"
