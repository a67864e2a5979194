+test=apb_v2
