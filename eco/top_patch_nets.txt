# Nets of the top's ECO patch (t21-patch6) that sign-off's routing check named at corner spacing misses on M2 and M3,
# each with the net beside it; they are routed again together with every other net held (flow/cnm/cnm.mk)
_03147_
net8554
net8552
_04615_
cfg_rdata\[212\]
cfg_rvalid\[2\]
net14944
