# DEF of one saved stage, for viewers and checks that cannot read the database
read_db $::env(STAGE).odb
write_def $::env(STAGE).def
