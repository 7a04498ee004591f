s/best = (int'(node.result_base) + \$countones(node.int_bitmap)$/best = (int'(node.result_base)/
