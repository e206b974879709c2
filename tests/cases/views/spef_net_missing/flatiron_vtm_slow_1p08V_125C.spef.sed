/^\*D_NET \*1 /,/^\*END/d
