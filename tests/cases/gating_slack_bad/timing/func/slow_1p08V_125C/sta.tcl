set ::so::odb "final.odb"
set ::so::spef "slow_1p08V_125C.spef"
set ::so::sdc [list "constraints/func.sdc"]
