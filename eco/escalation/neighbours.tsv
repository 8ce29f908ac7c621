# nets beside the edits that the ECO's routing may move, each with its reason
# net	reason
