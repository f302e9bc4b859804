_03633_
net9458
