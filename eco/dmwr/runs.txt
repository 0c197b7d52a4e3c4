+test=dmwr
