# Escaped dividers in flat names


# Escape every divider in a name that is not escaped yet
def escape_divider(name, divider):
    if divider not in name:
        return name
    characters = []
    position = 0
    while position < len(name):
        character = name[position]
        if character == "\\":
            if position + 1 == len(name):
                raise ValueError(f"name {name} ends in an escape")
            characters.append(name[position:position + 2])
            position += 2
            continue
        if character == divider:
            characters.append("\\")
        characters.append(character)
        position += 1
    return "".join(characters)
