s/\<rdo_/r12_rdo_/g
s/\<cappadocia_rdo\>/r12_cappadocia_rdo/g
