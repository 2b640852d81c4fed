_58666_
_59621_
net27109
_58695_
