# limpkin_svd black box cleanup

# Drop the parameter that read_slang attaches to the svd_slice black box.
# The module has none, and OpenSTA cannot read a parameterized instance of a
# Liberty cell.
setparam -unset s t:svd_slice
