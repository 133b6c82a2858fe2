yosys -import

# READ
# The two netlists carry no parameters. Each was synthesized with its own
# VARIANT, so the override on their instances in the top is dropped here.
read_json $::env(SHELL_JSON)
read_json $::env(ENGINE_JSON)
read_slang -Wno-undefined-param-override --top ficon_top -G VARIANT=$::env(VARIANT) {*}$::env(SOURCES)

# VARIANT MODULES
foreach module $::env(VARIANT_MODULES) {
    delete =$module
    read_slang --top $module -G VARIANT=$::env(VARIANT) {*}$::env(SOURCES)
    opt_clean $module
}

# JOIN
hierarchy -top ficon_top
flatten
delete {t:$scopeinfo}

# GLOBAL NETS
# Without global promotion nextpnr does not mark the DCCA outputs as global,
# and its general router then trips over the global router's work.
setattr -set ECP5_IS_GLOBAL 1 t:DCCA {%x:+[CLKO]} t:DCCA %d

# WRITE
tee -o $::env(OUT).stat stat -top ficon_top
write_json $::env(OUT)
